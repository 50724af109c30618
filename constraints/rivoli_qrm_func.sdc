# ============================================================
# rivoli_qrm_func.sdc
# Functional mode constraints
# ============================================================

# Times are in ps and capacitances in fF, as in the ASAP7 libraries.

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk        -period 893  [get_ports clk]
create_clock -name s_axi_aclk -period 1786 [get_ports s_axi_aclk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Functional mode: scan shift and scan mode are off, so every scan flop takes D
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/rivoli_qrm_common.sdc
