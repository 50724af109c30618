# ============================================================
# config.mk
# OpenROAD-flow-scripts settings of rivoli_qrm
# ============================================================

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME     = rivoli_qrm
export DESIGN_NICKNAME = rivoli_qrm
export PLATFORM        = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE       = $(PROJECT_DIR)/constraints/rivoli_qrm_flow.sdc

# ------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------

# LVT comes first, so flops, ties and clock buffers are LVT. RVT is loaded
# for the clock gate that the RTL wrapper names.
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(FLOW_SCRIPTS)/synth.tcl

# Every module is kept, so that cells carry their module's name into the
# stage-balance and fanout measurements.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Adders are left to ABC instead of the platform's full-adder map.
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 1
export ADDER_MAP_FILE          =

# Enables shared by fewer flops stay as multiplexers.
export CLOCK_GATE_MIN_FLOPS    = 4

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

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

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
