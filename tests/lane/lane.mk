# ============================================================
# lane.mk
# Requantizer unit test and trial timing targets
# ============================================================

LANE_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(LANE_DIR)/../..)
LANE_BUILD  ?= $(PROJECT_DIR)/build/lane
LANE_SEEDS  ?= 1 2 3
LANE_COUNTS ?= 4 5 6

LANE_RTL := $(addprefix $(PROJECT_DIR)/rtl/, qrm_clock_gate.sv qrm_booth_recoder.sv \
              qrm_partial_products.sv qrm_csa_tree.sv qrm_prefix_adder.sv qrm_lane.sv qrm_requant.sv)

VERILATOR_LANE_FLAGS := --binary --timing --assert --timescale 1ns/1ps -j 4 \
                        -Wno-fatal -Wno-lint -Wno-style

.PHONY: lane-lint lane-test lane-timing

# ------------------------------------------------------------
# Lint
# ------------------------------------------------------------

lane-lint:
	@for n in $(LANE_COUNTS); do \
	  verilator --lint-only -Wall -GN_LANES=$$n $(LANE_DIR)/ICGx2_ASAP7_75t_R.sv $(LANE_RTL) \
	    --top-module qrm_requant -Wno-DECLFILENAME || exit 1; \
	done

# ------------------------------------------------------------
# Simulation against the model
# ------------------------------------------------------------

$(LANE_BUILD)/vectors_%.txt: $(LANE_DIR)/lane_vectors.py
	mkdir -p $(LANE_BUILD)
	python3 $< --lanes $* --seed $* --output $@

$(LANE_BUILD)/sim_%/Vtb: $(LANE_RTL) $(LANE_DIR)/qrm_requant_tb.sv $(LANE_DIR)/ICGx2_ASAP7_75t_R.sv
	verilator $(VERILATOR_LANE_FLAGS) -GN_LANES=$* $(LANE_DIR)/ICGx2_ASAP7_75t_R.sv $(LANE_RTL) \
	  $(LANE_DIR)/qrm_requant_tb.sv --top-module qrm_requant_tb -Mdir $(LANE_BUILD)/sim_$* -o Vtb

lane-test: $(foreach n,$(LANE_COUNTS),$(LANE_BUILD)/vectors_$(n).txt $(LANE_BUILD)/sim_$(n)/Vtb)
	@for n in $(LANE_COUNTS); do \
	  for seed in $(LANE_SEEDS); do \
	    $(LANE_BUILD)/sim_$$n/Vtb +vectors=$(LANE_BUILD)/vectors_$$n.txt +seed=$$seed \
	      +advance_percent=$$((40 + 20 * seed)) | tee $(LANE_BUILD)/sim_$$n/seed_$$seed.log | grep -E "BENCH|FIGURE|Assert"; \
	    grep -q "BENCH PASS" $(LANE_BUILD)/sim_$$n/seed_$$seed.log || exit 1; \
	  done; \
	done

# ------------------------------------------------------------
# Trial synthesis and stage arrivals at SS
# ------------------------------------------------------------

lane-timing: $(LANE_RTL) $(LANE_DIR)/lane_synth.tcl $(LANE_DIR)/lane_timing.tcl
	mkdir -p $(LANE_BUILD)
	PROJECT_DIR=$(PROJECT_DIR) LANE_BUILD=$(LANE_BUILD) LANE_COUNT=4 \
	  yosys -q -l $(LANE_BUILD)/synth.log -c $(LANE_DIR)/lane_synth.tcl
	LANE_BUILD=$(LANE_BUILD) openroad -no_init -exit -threads 4 $(LANE_DIR)/lane_timing.tcl | tee $(LANE_BUILD)/timing.log
