# ============================================================
# floorplan.mk
# Floorplan, macro, pin and power grid settings
# ============================================================

# Outline at 54% utilization of cells and SRAMs over the core, from the
# frozen synthesized netlist with its flops counted as scan flops (cell
# footprints from the LEF):
#   standard cells 10,377 um2 (9,685 synthesized + 692 scan growth)
#   + SRAMs 5,618 um2 = 15,995 um2, so the core needs 15,995 / 0.54
#   = 29,620 um2. With a 2.16 um margin, 518 rows and a 1.5:1 die, the die
#   is 216.27 x 144.18 um and the core 211.95 x 139.86 um (29,643 um2,
#   53.96%).
export DIE_AREA  = 0 0 216.27 144.18
export CORE_AREA = 2.16 2.16 214.11 142.02

export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl

# The area mapping leaves no buffers of its own, and timing repair before
# placement only sizes cells against wires it cannot see, so it is skipped.
export REMOVE_ABC_BUFFERS   = 1
