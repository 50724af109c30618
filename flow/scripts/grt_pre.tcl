# ============================================================
# grt_pre.tcl
# Global routing: layer capacities and hold margins of the flow
# ============================================================

source $::env(QRM_SCRIPTS)/grt_layers.tcl

# A path between clk and s_axi_aclk shares no clock path between launch and
# capture, so the whole of both trees' insertion delay (about 500 ps each)
# enters its hold check, and an error in the estimated clock wires does not
# cancel as it does inside one tree. On run8b's routed database the crossing
# endpoints that global routing had repaired to its 10 ps margin came out
# 10 to 13 ps lower (u_axi_slave/u_read_response/q[17] at -3.2 ps and q[7] at
# -2.5 ps at FF), while paths inside one clock kept their margin. Repair at
# global routing therefore takes 12 ps more hold uncertainty on the crossings
# in both directions: 20 ps in place of the 8 ps of the common constraints.
# This is a margin of the flow only; the sign-off modes keep 8 ps.
set_clock_uncertainty -hold 20 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 20 -from [get_clocks s_axi_aclk] -to [get_clocks clk]

# SRAM inputs
# The SRAMs have a typical view only, whose hold requirement of 50 ps
# stands for every corner. Repair at global routing takes 10 ps more hold
# uncertainty at their clock pins (18 ps), so that their inputs keep a
# routed margin if the macro's own requirement at SS or FF is up to 20%
# larger than the view's. Sign-off keeps 8 ps.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_clock_uncertainty -hold 18 [get_pins [$inst getName]/clk]
  }
}
