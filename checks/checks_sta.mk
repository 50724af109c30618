# ============================================================
# checks_sta.mk
# Stage balance, lane fanout, cell mix, clock tree and SRAM paths
# ============================================================

# CHECK_ODB is the database under test, CHECK_SPEF its extracted parasitics
# when routed. Without SPEF the checks estimate wires from placement.
RESULTS    ?= build/orfs/results/asap7/rivoli_qrm/base
CHECK_ODB  ?= $(RESULTS)/6_final.odb
CHECK_SPEF ?=
CHECKS_OUT ?= build/checks-sta
CHECKS_BAD  = $(CHECKS_OUT)/bad

CHECK_RUN = openroad -no_splash -exit -threads 4

.PHONY: checks-sta checks-sta-test

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

# Every check runs, and the target fails if any of them failed.
checks-sta:
	mkdir -p $(CHECKS_OUT)
	status=0; \
	ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) $(CHECK_RUN) checks/stage_balance.tcl > $(CHECKS_OUT)/stage_balance.txt || status=1; \
	ODB=$(CHECK_ODB) $(CHECK_RUN) checks/lane_fanout.tcl > $(CHECKS_OUT)/lane_fanout.txt || status=1; \
	ODB=$(CHECK_ODB) $(CHECK_RUN) checks/cell_mix.tcl > $(CHECKS_OUT)/cell_mix.txt || status=1; \
	ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) CORNER=SS $(CHECK_RUN) checks/clock_tree.tcl > $(CHECKS_OUT)/clock_tree_ss.txt || status=1; \
	ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) CORNER=FF $(CHECK_RUN) checks/clock_tree.tcl > $(CHECKS_OUT)/clock_tree_ff.txt || status=1; \
	ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) CORNER=SS $(CHECK_RUN) checks/sram_paths.tcl > $(CHECKS_OUT)/sram_paths.txt || status=1; \
	ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) CORNER=FF $(CHECK_RUN) checks/sram_paths.tcl > $(CHECKS_OUT)/sram_paths_ff.txt || status=1; \
	grep -h -E "^(FIGURE|PASS|FAIL) " $(addprefix $(CHECKS_OUT)/,stage_balance.txt lane_fanout.txt \
	  cell_mix.txt clock_tree_ss.txt clock_tree_ff.txt sram_paths.txt sram_paths_ff.txt); \
	exit $$status

# ------------------------------------------------------------
# Failing inputs
# ------------------------------------------------------------

# Each check must fail on a copy of the database with one defect, with a
# measured figure rather than an error.
BAD_COPY = ODB=$(CHECK_ODB) openroad -no_splash -exit checks/bad_inputs.tcl

checks-sta-test:
	mkdir -p $(CHECKS_BAD)
	DEFECT=chain OUT_ODB=$(CHECKS_BAD)/chain.odb $(BAD_COPY)
	! ODB=$(CHECKS_BAD)/chain.odb $(CHECK_RUN) checks/stage_balance.tcl > $(CHECKS_BAD)/stage_balance.txt
	grep "^FAIL stage_balance spread" $(CHECKS_BAD)/stage_balance.txt
	DEFECT=fanout OUT_ODB=$(CHECKS_BAD)/fanout.odb $(BAD_COPY)
	! ODB=$(CHECKS_BAD)/fanout.odb $(CHECK_RUN) checks/lane_fanout.tcl > $(CHECKS_BAD)/lane_fanout.txt
	grep -E "^FAIL lane_fanout [0-9]+ flops" $(CHECKS_BAD)/lane_fanout.txt
	DEFECT=slvt OUT_ODB=$(CHECKS_BAD)/slvt.odb $(BAD_COPY)
	! ODB=$(CHECKS_BAD)/slvt.odb $(CHECK_RUN) checks/cell_mix.tcl > $(CHECKS_BAD)/slvt_share.txt
	grep -E "^FAIL slvt_share [0-9.]+% SLVT" $(CHECKS_BAD)/slvt_share.txt
	DEFECT=gates OUT_ODB=$(CHECKS_BAD)/gates.odb $(BAD_COPY)
	! ODB=$(CHECKS_BAD)/gates.odb $(CHECK_RUN) checks/cell_mix.tcl > $(CHECKS_BAD)/clock_gated_flops.txt
	grep -E "^FAIL clock_gated_flops [0-9.]+% of flops" $(CHECKS_BAD)/clock_gated_flops.txt
	DEFECT=no_tree OUT_ODB=$(CHECKS_BAD)/no_tree.odb $(BAD_COPY)
	! ODB=$(CHECKS_BAD)/no_tree.odb $(CHECK_RUN) checks/clock_tree.tcl > $(CHECKS_BAD)/clock_tree.txt
	grep "^FAIL clock_tree no clock tree" $(CHECKS_BAD)/clock_tree.txt
	DEFECT=utilization OUT_ODB=$(CHECKS_BAD)/utilization.odb $(BAD_COPY)
	! ODB=$(CHECKS_BAD)/utilization.odb $(CHECK_RUN) checks/clock_tree.tcl > $(CHECKS_BAD)/utilization.txt
	grep -E "^FAIL utilization [0-9.]+% of the core" $(CHECKS_BAD)/utilization.txt
	! env -u ODB $(CHECK_RUN) checks/lane_fanout.tcl > $(CHECKS_BAD)/no_database.txt
	grep "^FAIL lane_fanout not evaluated" $(CHECKS_BAD)/no_database.txt
