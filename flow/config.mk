# ============================================================
# config.mk
# OpenROAD-flow-scripts settings of rivoli_qrm
# ============================================================

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
FLOW_STAGES  = $(PROJECT_DIR)/flow/stages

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
# Routing layers
# ------------------------------------------------------------

# Signals route from M2 to M7, and M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ------------------------------------------------------------
# Repair margins
# ------------------------------------------------------------

# Sign-off found 19 input pins at FF over the 320 ps slew limit on run4's
# routed database, behind nets that repair had left at the limit. Repair
# now aims 20% inside the slew and capacitance limits at every stage.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------

include $(FLOW_STAGES)/synth.mk
include $(FLOW_STAGES)/floorplan.mk
include $(FLOW_STAGES)/place.mk
include $(FLOW_STAGES)/cts.mk
include $(FLOW_STAGES)/route.mk
