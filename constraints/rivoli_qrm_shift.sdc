# ============================================================
# rivoli_qrm_shift.sdc
# Scan shift mode constraints
# ============================================================

# Times are in ps and capacitances in fF, as in the ASAP7 libraries.

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

# Both clocks come from the tester at 200 MHz and rise together.
create_clock -name clk        -period 5000 [get_ports clk]
create_clock -name s_axi_aclk -period 5000 [get_ports s_axi_aclk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Shift mode: every scan flop takes SI and every clock gate is held open by
# its test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/rivoli_qrm_common.sdc
