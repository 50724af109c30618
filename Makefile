# ============================================================
# Makefile
# Rivoli-QRM flow from RTL through placement
# ============================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
WORK      ?= build/orfs
# Placement, the tree, repair and routing give the same database only at
# the same thread count, so the count is part of every stage's stamp. The
# release is built with fourteen threads.
NUM_CORES ?= 14

# The platform sets DONT_USE_CELLS in its own config, so the list goes on the
# command line. DFFHQx4 is barred because it has no scan twin, and SDFH is
# left free so that repair can size the scan flops.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# Synthesis maps to LVT only, since the area mapper takes no account of
# speed. Timing repair may later swap critical cells to SLVT, whose share of
# all cells must stay within 25%.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(abspath $(WORK)) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(DONT_USE)'

RESULTS = $(WORK)/results/asap7/rivoli_qrm/base
STAMPS  = $(WORK)/stamps
SCRIPTS = flow/scripts
STAGES  = flow/stages
RTL     = $(wildcard rtl/*.sv)
SDC     = $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place cts grt eco route final gds handoff signoff placed-timing ci lanes sram-capture formal image \
        routed-image \
        ci-flow ci-function ci-layout check-placed check-placed-test gate-depth-test FORCE

# ------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------

# A stage runs again when the content of one of its inputs changed, not
# its date, because a fresh checkout gives every file a new date.
define stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@(cat $(2); echo threads $(NUM_CORES)) | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) $(SDC) flow/config.mk $(STAGES)/synth.mk $(SCRIPTS)/synth.tcl $(SCRIPTS)/abc_area.script))
$(eval $(call stamp,floorplan,$(STAGES)/floorplan.mk $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/gate_depth.tcl $(SCRIPTS)/macros.tcl \
                              $(SCRIPTS)/pins.tcl $(SCRIPTS)/tapcell.tcl $(SCRIPTS)/pdn.tcl))
$(eval $(call stamp,global_place,$(STAGES)/place.mk $(SCRIPTS)/scan_stitch.tcl))
$(eval $(call stamp,detail_place,$(STAGES)/place.mk $(SCRIPTS)/place_post.tcl $(SCRIPTS)/clone_lane_drivers.tcl \
                                 $(SCRIPTS)/netlist.tcl))
$(eval $(call stamp,cts,$(STAGES)/cts.mk $(SCRIPTS)/cts_pre.tcl $(SCRIPTS)/cts_post.tcl))
$(eval $(call stamp,route,$(STAGES)/route.mk $(SCRIPTS)/grt_pre.tcl $(SCRIPTS)/grt_layers.tcl $(SCRIPTS)/final_pre.tcl))
$(eval $(call stamp,eco,$(SCRIPTS)/eco_extract.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/grt_layers.tcl $(SCRIPTS)/clock_slew.tcl $(SCRIPTS)/port_skew.tcl \
                        $(SCRIPTS)/hold_chains.tcl))

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------

synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
grt:       $(RESULTS)/5_1_grt.odb
eco:       $(RESULTS)/5_4_eco.odb
route:     $(RESULTS)/5_route.odb
final:     $(RESULTS)/6_final.odb
gds:       $(RESULTS)/6_final.gds
ci-flow:   check-placed

# The flow's do- targets run one step each without looking at dates, so
# only the stamps above decide what runs again.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/global_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/detail_place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route
	$(ORFS) do-5_1_grt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# The ECO repairs what the extracted routing still misses and routes the
# block again from its global routes. The finishing steps then read its
# database.
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco
	rm -f $@
	$(ORFS) RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(ORFS) RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $@

# The ECO stage sits between routing and the finishing steps. It splits
# the clock leaf nets whose far pins break the clock slew limit, moves the
# registers on port paths that sit outside the port skew room, repairs
# slew and hold, and routes the block again (on run13's database: 3
# copies of leaf buffers, 14 registers moved, 3 clock delay buffers, 5
# slew and 22 hold buffers). With nothing to repair, the routed database
# goes on unchanged. ECO=skip passes the routed database on without the
# stage.
ECO ?= run
ROUTED = $(if $(filter skip,$(ECO)),$(RESULTS)/5_3_fillcell.odb,$(RESULTS)/5_4_eco.odb)

$(RESULTS)/5_route.odb: $(ROUTED)
	cp $< $@
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ------------------------------------------------------------
# Placed-design check
# ------------------------------------------------------------

CHECK = FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb FLOW_CONFIG=flow/config.mk \
        openroad -no_splash -exit -threads $(NUM_CORES)

check-placed: $(RESULTS)/3_3_place_gp.odb
	PLACED_ODB=$< $(CHECK) $(SCRIPTS)/check_placed.tcl | tee $(WORK)/check_placed.txt

# The gate depth step must stop on an inverter between two clock gates.
gate-depth-test: $(RESULTS)/1_synth.odb
	! SOURCE_ODB=$< openroad -no_splash -exit $(SCRIPTS)/gate_depth_inverter.tcl > $(WORK)/gate_depth_inverter.txt 2>&1
	grep "FLW-0915.*inverter inverted_gate_clock on the clock of gate" $(WORK)/gate_depth_inverter.txt

# The check must fail on a copy with one west input moved to the east edge.
check-placed-test: $(RESULTS)/3_3_place_gp.odb
	SOURCE_ODB=$< TARGET_ODB=$(WORK)/misplaced.odb PIN=coef_valid \
	  openroad -no_splash -exit $(SCRIPTS)/move_pin.tcl
	! PLACED_ODB=$(WORK)/misplaced.odb $(CHECK) $(SCRIPTS)/check_placed.tcl > $(WORK)/check_misplaced.txt
	grep "FAIL  pin_sides .*coef_valid east" $(WORK)/check_misplaced.txt

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------

# The function checks and the layout steps share nothing, so they run side
# by side, each printing its output once both have ended. They are started
# from the shell, because make -j would also run the flow's steps of one
# stage at once.
ci:
	python3 -m pytest -q tests/test_model.py
	python3 tests/product_row_check.py | tail -1
	mkdir -p build
	$(MAKE) --no-print-directory ci-function > build/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-layout NUM_CORES=8 > build/ci-layout.log 2>&1; layout=$$?; \
	wait $$function; function=$$?; \
	cat build/ci-function.log build/ci-layout.log; \
	echo "ci: function checks exit $$function, layout steps exit $$layout"; \
	test $$function -eq 0 -a $$layout -eq 0

ci-function:
	signoff run signoff/rivoli_qrm.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) --no-print-directory sram-capture

ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory check-placed-test
	$(MAKE) --no-print-directory gate-depth-test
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

# the top bench with the SRAM clocks ungated, and with read data a cycle late
sram-capture:
	bash tests/sram_capture/run.sh

# mutant proofs, each with its control mutant
formal:
	status=0; \
	python3 tests/formal/predictor_proofs.py --out build/formal/predictor || status=1; \
	python3 tests/formal/unit_proofs.py --out build/formal/units || status=1; \
	python3 tests/formal/survivor_proofs.py --out build/formal/survivors || status=1; \
	exit $$status

PYTHON_EXE ?= python3

# The pictures take the databases as they stand: a prerequisite on the
# flow would rebuild every stage when called with another thread count.
routed-image:
	test -f $(RESULTS)/6_final.odb
	IMAGE_ODB=$(RESULTS)/6_final.odb IMAGE_BOXES=$(WORK)/routed_boxes.txt openroad -no_splash -exit $(SCRIPTS)/dump_routed.tcl
	$(PYTHON_EXE) $(SCRIPTS)/routed_image.py $(WORK)/routed_boxes.txt runs/images/routed.png 900

image:
	test -f $(RESULTS)/3_3_place_gp.odb
	IMAGE_ODB=$(RESULTS)/3_3_place_gp.odb IMAGE_BOXES=$(WORK)/boxes.txt openroad -no_splash -exit $(SCRIPTS)/dump_placement.tcl
	python3 $(SCRIPTS)/layout_image.py $(WORK)/boxes.txt $(WORK)/placed.png 760

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

HANDOFF       = build/handoff
HANDOFF_RUN  ?= flow of commit $(shell git rev-parse --short HEAD)
HANDOFF_STEP  = HANDOFF_DIR=$(HANDOFF) HANDOFF_RESULTS=$(RESULTS) \
                openroad -no_splash -exit -threads $(NUM_CORES)

# Parasitics come first, from a session of their own that writes no
# database. Each Liberty model is written in a session of its own.
handoff: $(RESULTS)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	$(HANDOFF_STEP) $(SCRIPTS)/handoff_extract.tcl > $(HANDOFF)/logs/extract.log
	$(HANDOFF_STEP) $(SCRIPTS)/handoff_lef.tcl > $(HANDOFF)/logs/lef.log
	for corner in SS FF; do \
	  for mode in func shift; do \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(HANDOFF_STEP) $(SCRIPTS)/handoff.tcl \
	      > $(HANDOFF)/logs/liberty_$${mode}_$$corner.log || exit 1; \
	  done; \
	  HANDOFF_CORNER=$$corner $(HANDOFF_STEP) $(SCRIPTS)/handoff_clocks.tcl \
	    > $(HANDOFF)/logs/clocks_$$corner.log || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/rivoli_qrm.gds
	cp $(RESULTS)/6_final.v   $(HANDOFF)/rivoli_qrm.v
	cp constraints/rivoli_qrm_func.sdc constraints/rivoli_qrm_shift.sdc constraints/rivoli_qrm_common.sdc $(HANDOFF)/
	-$(MAKE) --no-print-directory checks-sta CHECK_ODB=$(RESULTS)/6_final.odb \
	  CHECK_SPEF=$(RESULTS)/6_final.spef > $(HANDOFF)/logs/checks-sta.log
	bash $(SCRIPTS)/handoff_manifest.sh $(HANDOFF) $(RESULTS)/6_final.odb $(CHECKS_OUT) "$(HANDOFF_RUN)"

# ------------------------------------------------------------
# Hand-off check
# ------------------------------------------------------------

HANDOFF_CHECK  ?= build/handoff-check
SIGNOFF_TIMING ?= build/signoff/full/timing
HANDOFF_MODES  ?= func shift
RELOAD = HANDOFF=$(HANDOFF) ODB=$(RESULTS)/6_final.odb openroad -no_splash -exit -threads $(NUM_CORES) \
         checks/handoff_reload.tcl

.PHONY: handoff-check handoff-check-test

# The sign-off reports are read from SIGNOFF_TIMING, which make signoff
# writes after the views. In func every data port is compared, in shift
# the scan ports only, since the shift models are meant for scan alone.
handoff-check:
	mkdir -p $(HANDOFF_CHECK)
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in SS FF; do \
	    for stage in signed flat model; do \
	      STAGE=$$stage CORNER=$$corner MODE=$$mode WORK=$(HANDOFF_CHECK) \
	        SIGNOFF_TIMING=$(SIGNOFF_TIMING)/$$mode/$$corner $(RELOAD) \
	        > $(HANDOFF_CHECK)/$${stage}_$${mode}_$$corner.txt || status=1; \
	    done; \
	  done; \
	done; \
	grep -h -E "^(FIGURE|PASS|FAIL) " $(HANDOFF_CHECK)/*_*_*.txt; \
	exit $$status

# In each mode the check must fail on a Liberty with the setup arcs of one
# input 20 ps later, on a LEF with that pin moved by 0.144 um, and on a
# missing Liberty. Shift takes a scan input, because its models time no
# other port that the check compares.
HANDOFF_BAD = $(HANDOFF_CHECK)/bad

handoff-check-test:
	for mode in $(HANDOFF_MODES); do \
	  case $$mode in shift) pin='scan_in[3]' ;; *) pin=coef_valid ;; esac; \
	  bad=$(HANDOFF_BAD)/$$mode; \
	  mkdir -p $$bad; \
	  tclsh checks/handoff_bad_views.tcl $(HANDOFF) $$bad $$mode "$$pin" || exit 1; \
	  ! STAGE=model CORNER=SS MODE=$$mode WORK=$(HANDOFF_CHECK) LIB=$$bad/rivoli_qrm_$${mode}_SS.lib \
	    $(RELOAD) > $$bad/liberty.txt || exit 1; \
	  grep -E "^FAIL handoff_model_$${mode}_SS largest difference " $$bad/liberty.txt | grep -F "input $$pin setup" || exit 1; \
	  ! STAGE=model CORNER=SS MODE=$$mode WORK=$(HANDOFF_CHECK) LEF=$$bad/rivoli_qrm.lef \
	    $(RELOAD) > $$bad/lef.txt || exit 1; \
	  grep -E "^FAIL handoff_lef_pins " $$bad/lef.txt | grep -F "$$pin at" || exit 1; \
	  ! STAGE=model CORNER=SS MODE=$$mode WORK=$(HANDOFF_CHECK) LIB=$$bad/missing.lib \
	    $(RELOAD) > $$bad/missing.txt || exit 1; \
	  grep -E "^FAIL handoff_model_$${mode}_SS not evaluated" $$bad/missing.txt || exit 1; \
	done

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------

# The sign-off command judges the layout in both modes, then the project's
# own checks and the reload check of the views run on the same database.
# Every part runs, and the target fails when any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: handoff
	status=0; \
	signoff run signoff/rivoli_qrm.toml $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory checks-sta CHECK_ODB=$(RESULTS)/6_final.odb \
	  CHECK_SPEF=$(RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory checks-sim SIM_ODB=$(RESULTS)/6_final.odb \
	  SPEF=$(RESULTS)/6_final.spef || status=1; \
	exit $$status

include checks/checks_sta.mk
include checks/checks_sim.mk
