# ============================================================
# Makefile
# Rivoli-QRM flow from RTL through placement
# ============================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
WORK      ?= build/orfs
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS in its own config, so the list goes on the
# command line. DFFHQx4 is barred because it has no scan twin, and SDFH is
# left free so that repair can size the scan flops.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# Synthesis maps to LVT and RVT only. Timing repair may later swap critical
# cells to SLVT, whose share of all cells must stay within 25%.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(abspath $(WORK)) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(DONT_USE)'

RESULTS = $(WORK)/results/asap7/rivoli_qrm/base
SCRIPTS = flow/scripts
RTL     = $(wildcard rtl/*.sv)
SDC     = $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place placed-timing ci lanes image ci-flow check-placed check-placed-test cts route gds

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------

synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
ci-flow:   check-placed

# Each stage starts again from scratch when one of its own inputs changed.
# The flow scripts do not track their hook scripts themselves.
$(RESULTS)/1_synth.odb: $(RTL) $(SDC) flow/config.mk $(SCRIPTS)/synth.tcl
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(SCRIPTS)/scan_swap.tcl \
                            $(SCRIPTS)/macros.tcl $(SCRIPTS)/pins.tcl \
                            $(SCRIPTS)/tapcell.tcl $(SCRIPTS)/pdn.tcl
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(SCRIPTS)/scan_stitch.tcl
	$(ORFS) clean_place
	$(ORFS) 3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) place

# ------------------------------------------------------------
# Placed-design check
# ------------------------------------------------------------

CHECK = FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb FLOW_CONFIG=flow/config.mk \
        openroad -no_splash -exit -threads $(NUM_CORES)

check-placed: $(RESULTS)/3_3_place_gp.odb
	PLACED_ODB=$< $(CHECK) $(SCRIPTS)/check_placed.tcl | tee $(WORK)/check_placed.txt

# The check must fail on a copy with one west input moved to the east edge.
check-placed-test: $(RESULTS)/3_3_place_gp.odb
	SOURCE_ODB=$< TARGET_ODB=$(WORK)/misplaced.odb PIN=coef_valid \
	  openroad -no_splash -exit $(SCRIPTS)/move_pin.tcl
	! PLACED_ODB=$(WORK)/misplaced.odb $(CHECK) $(SCRIPTS)/check_placed.tcl > $(WORK)/check_misplaced.txt
	grep "FAIL  pin_sides .*coef_valid east" $(WORK)/check_misplaced.txt

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------

ci:
	python3 -m pytest -q tests/test_model.py
	signoff run signoff/rivoli_qrm.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory check-placed-test
	signoff run signoff/rivoli_qrm.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/ci-early

# Setup repair on the placed database, ahead of the clock tree stage
placed-timing: $(RESULTS)/3_place.odb
	PLACED_ODB=$< REPAIRED_ODB=$(WORK)/3_place_repaired.odb \
	  openroad -no_splash -exit -threads $(NUM_CORES) $(SCRIPTS)/placed_timing.tcl | tee $(WORK)/placed_timing.txt

# ------------------------------------------------------------
# Own simulations and pictures
# ------------------------------------------------------------

lanes:
	bash tests/lanes/run.sh

image: $(RESULTS)/3_3_place_gp.odb
	IMAGE_ODB=$< IMAGE_BOXES=$(WORK)/boxes.txt openroad -no_splash -exit $(SCRIPTS)/dump_placement.tcl
	python3 $(SCRIPTS)/layout_image.py $(WORK)/boxes.txt runs/images/placed.png 760

# ------------------------------------------------------------
# Later stages
# ------------------------------------------------------------

cts route gds:
	@echo "$@: not yet"
	@exit 1
