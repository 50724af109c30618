# ============================================================
# rivoli_qrm_flow.sdc
# Constraints of the implementation flow
# ============================================================

# Times are in ps and capacitances in fF, as in the ASAP7 libraries.

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk        -period 893  [get_ports clk]
create_clock -name s_axi_aclk -period 1786 [get_ports s_axi_aclk]

source constraints/rivoli_qrm_common.sdc

# ------------------------------------------------------------
# Scan controls
# ------------------------------------------------------------

# scan_en and scan_mode stay free in the flow, so that repair buffers the scan
# enable net and shift paths get hold repair. Each sign-off mode holds them by
# case analysis instead. They change only between shift and capture, so they
# take no outside delay and leave the whole core cycle to the enable tree.
set_input_delay {*}$core_clock -max 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_mode}]

# Hold is not checked from scan_en and scan_mode. They are static in both
# sign-off modes, and in the flow their mean-arrival budget would otherwise
# draw hold buffers onto the test enables of the deepest clock gates.
set_false_path -hold -from [get_ports {scan_en scan_mode}]

# ------------------------------------------------------------
# Hold margin of the input ports
# ------------------------------------------------------------

# An input path's hold slack is the capture register's clock arrival less
# the mean arrival from which the port budget counts, so an error in the
# estimated clock latency before routing does not cancel on it as it does
# between two registers. run12's global routing repaired qpmap_unit[5] to
# u_qp_path/u_writer/entry1[23] to its 16 ps hold margin, and the routed
# database missed hold there by 1.43 ps at SS. The flow therefore lets the
# data ports' minimum budget start 10 ps earlier than sign-off's. Sign-off's
# modes keep the budget of 0 from rivoli_qrm_common.sdc; setup is unchanged.
set_input_delay {*}$core_clock -min -10 $stream_inputs
set_input_delay {*}$axi_clock  -min -10 $axi_inputs
set_input_delay {*}$core_clock -min -10 [get_ports {scan_in[0:14]}]
set_input_delay {*}$axi_clock  -min -10 [get_ports {scan_in[15]}]
