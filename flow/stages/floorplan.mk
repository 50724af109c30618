# ============================================================
# floorplan.mk
# Floorplan, macro, pin and power grid settings
# ============================================================

# Outline at 54% utilization of cells and SRAMs over the core, from the
# first synthesized netlist with its flops counted as scan flops:
#   standard cells 15,557 um2 + scan flop growth 776 um2 + SRAMs 5,618 um2
#   = 21,951 um2, so the core needs 21,951 / 0.54 = 40,651 um2.
#   With a 2.16 um margin and a 1.5:1 die of whole rows, the die is
#   252.72 x 168.48 um and the core 248.40 x 164.16 um (40,777 um2, 53.8%).
export DIE_AREA  = 0 0 252.72 168.48
export CORE_AREA = 2.16 2.16 250.56 166.32

export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl

# The area mapping leaves no buffers of its own, and timing repair before
# placement only sizes cells against wires it cannot see, so it is skipped.
export REMOVE_ABC_BUFFERS   = 1
