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
