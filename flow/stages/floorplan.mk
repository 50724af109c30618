# ============================================================
# floorplan.mk
# Floorplan, macro, pin and power grid settings
# ============================================================

# Outline at 54% utilization of cells and SRAMs over the core, from the
# frozen synthesized netlist as it stands at floorplan, with its flops
# swapped to scan flops and the mapper's buffers removed (footprints from
# the LEF):
#   standard cells 9,494 um2 + SRAMs 5,618 um2 = 15,112 um2, so the core
#   needs 15,112 / 0.54 = 27,985 um2. With a 2.16 um margin, 503 rows and
#   a 1.5:1 die, the die is 210.168 x 140.13 um and the core
#   205.848 x 135.81 um (27,956 um2, 54.06%).
export DIE_AREA  = 0 0 210.168 140.13
export CORE_AREA = 2.16 2.16 208.008 137.97

export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl

# The area mapping leaves no buffers of its own, and timing repair before
# placement only sizes cells against wires it cannot see, so it is skipped.
export REMOVE_ABC_BUFFERS   = 1
