# ==============================================================
# rivoli_qrm.limits.toml
# Sign-off limits of the Rivoli-QRM specification
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 100000                          # ceiling on the synthesized size

[limits]
ir_drop_pct = 3.0                       # static drop per rail

[routing]
top_layer        = "M7"                 # signals
top_supply_layer = "M9"                 # M8 and M9 carry power

# SRAM power estimates at 1.12 GHz
[power]
macro_mw.fakeram_256x64  = 4.0
macro_mw.fakeram7_256x32 = 3.0

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

# AXI4-Lite clock, core clock divided by two
[[timing.clock]]
name           = "s_axi_aclk"
modes          = ["func"]
period_ns      = 1.786
uncertainty_ns = [0.008, 0.027]

# core clock
[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.893
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

# coefficient and QP-map streams in, encoder side out
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]

# AXI4-Lite
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.715]
output_ns = [0.0, 0.715]

# --------------------------------------------------------------
# Goals
# --------------------------------------------------------------

# 2.99 G samples/s at 1.12 GHz, from FIGURE coefficients_per_kilocycle
[[goal]]
figure = "bench_coefficients_per_kilocycle"
min    = 2670

# outline fixed at RTL freeze: 1.5:1 at 54% utilization, 210.168 x 140.13 um
[[goal]]
figure = "die_area_um2"
max    = 29451
