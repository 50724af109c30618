# ============================================================
# rivoli_qrm_common.sdc
# Margins, port budgets and reset bounds of every mode
# ============================================================

# ------------------------------------------------------------
# Clock margins
# ------------------------------------------------------------

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Derates
# ------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival s_axi_aclk]

# streams from the decoder and readies from the encoder
set stream_inputs [get_ports -filter "direction == input" {coef_* qpmap_* level_* dqp_*}]
set_input_delay {*}$core_clock -max 400 $stream_inputs
set_input_delay {*}$core_clock -min 0   $stream_inputs

# streams to the encoder and readies to the decoder
set stream_outputs [get_ports -filter "direction == output" {coef_* qpmap_* level_* dqp_*}]
set_output_delay {*}$core_clock -max 450 $stream_outputs
set_output_delay {*}$core_clock -min 0   $stream_outputs

# AXI4-Lite slave
set axi_inputs  [get_ports -filter "direction == input" {s_axi_aw* s_axi_w* s_axi_b* s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_r*}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_clock -max 715 $axi_inputs
set_input_delay  {*}$axi_clock -min 0   $axi_inputs
set_output_delay {*}$axi_clock -max 715 $axi_outputs
set_output_delay {*}$axi_clock -min 0   $axi_outputs

# scan chains, chain 15 on the AXI4-Lite clock
set_input_delay  {*}$core_clock -max 400 [get_ports {scan_in[0:14]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_in[0:14]}]
set_input_delay  {*}$axi_clock  -max 400 [get_ports {scan_in[15]}]
set_input_delay  {*}$axi_clock  -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$core_clock -max 450 [get_ports {scan_out[0:14]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[0:14]}]
set_output_delay {*}$axi_clock  -max 450 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock  -min 0   [get_ports {scan_out[15]}]

# ------------------------------------------------------------
# Resets
# ------------------------------------------------------------

# Reset inputs take the budgets of the other ports of their clocks, counted
# from the clock edge at the port and not from the mean register arrival,
# because their bound below ignores clock latency at both ends.
set_input_delay -clock clk        -max 400 [get_ports rst_n]
set_input_delay -clock clk        -min 0   [get_ports rst_n]
set_input_delay -clock s_axi_aclk -max 715 [get_ports s_axi_aresetn]
set_input_delay -clock s_axi_aclk -min 0   [get_ports s_axi_aresetn]

# rst_n and s_axi_aresetn change at any time and reach only the first stage of
# a two-stage synchronizer in each clock. Their route is bounded to one core
# cycle, so that every synchronizer sees a reset well within its minimum length.
set_max_delay 893 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]

# Hold is not checked on the same resets, because their synchronizers take
# them at any edge.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
