# ============================================================
# checks_sim.mk
# Gate-level scan, reset and idle power checks
# ============================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

THIS         := $(lastword $(MAKEFILE_LIST))
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 4

# SIM_NETLIST defaults to the netlist of SIM_ODB. When it is set, it must
# come from that same database, since power takes wires and net names from it.
SIM_BUILD    ?= build/checks-sim
SIM_ODB      ?= build/ref/3_place.odb
SIM_NETLIST  ?= $(SIM_BUILD)/netlist.v
SPEF         ?=

# chain count of the specification and idle power target of the block
SCAN_CHAINS     ?= 16
POWER_LIMIT_PCT ?= 15
POWER_SDC       ?= constraints/rivoli_qrm_func.sdc

# clock gates forced open in the broken idle activity, the most loaded first
OPEN_GATES      ?= 10

export PLATFORM_DIR SIM_NETLIST

OPENROAD  = timeout 900 openroad -no_splash -exit
VERILATOR = timeout 1200 verilator --binary --timing -j $(THREADS) --x-assign unique --x-initial unique \
              -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -CFLAGS -O1
RUN       = timeout 600

CELLS  = $(SIM_BUILD)/cells.v
SRAMS  = checks/reset_xcheck/fakeram_models.sv
SCAN   = $(SIM_BUILD)/scan_shift
RESET  = $(SIM_BUILD)/reset_xcheck
POWER  = $(SIM_BUILD)/idle_power
TEST   = $(SIM_BUILD)/test

.PHONY: checks-sim checks-sim-test scan-shift reset-xcheck idle-power idle-power-analysis idle-power-breakdown

checks-sim:
	@status=0; \
	for check in scan-shift reset-xcheck idle-power; do \
	  $(MAKE) -f $(THIS) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------
# Netlist and cell models
# ------------------------------------------------------------

# The database's netlist, without supply pins.
$(SIM_BUILD)/netlist.v: $(SIM_ODB)
	@mkdir -p $(@D)
	echo "read_db $<; write_verilog $@" | $(OPENROAD) > $(SIM_BUILD)/netlist.log 2>&1

$(CELLS): checks/reset_xcheck/cell_models.tcl
	@mkdir -p $(@D)
	CELL_MODELS=$@ timeout 600 yosys -q -c $< > $(SIM_BUILD)/cells.log 2>&1

# ------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------

$(SCAN)/scan_shift: checks/scan_shift/scan_shift_tb.sv $(CELLS) $(SRAMS) $(SIM_NETLIST)
	@mkdir -p $(SCAN)
	$(VERILATOR) --top-module scan_shift_tb --Mdir $(SCAN)/obj -o ../scan_shift \
	  $(CELLS) $(SRAMS) $(SIM_NETLIST) $< > $(SCAN)/build.log 2>&1

scan-shift:
	@mkdir -p $(SCAN)
	@echo "scan_shift: chains of $(SIM_NETLIST)"
	@$(MAKE) -f $(THIS) --no-print-directory $(SIM_NETLIST) > /dev/null || \
	  { echo "FAIL scan_shift no netlist at $(SIM_NETLIST)"; exit 1; }
	@CHAIN_TABLE=$(SCAN)/chains.txt $(OPENROAD) checks/scan_shift/chains.tcl 2>&1 \
	  | tee $(SCAN)/chains.log | grep -E '^(CHAIN|FAIL)' || { grep -q '^FAIL' $(SCAN)/chains.log || \
	  echo "FAIL scan_shift the chains could not be traced"; exit 1; }
	@$(MAKE) -f $(THIS) --no-print-directory $(SCAN)/scan_shift > /dev/null || \
	  { echo "FAIL scan_shift the simulation did not build, see $(SCAN)/build.log"; exit 1; }
	@$(RUN) $(SCAN)/scan_shift +chains=$(SCAN)/chains.txt +expected_chains=$(SCAN_CHAINS) > $(SCAN)/run.log 2>&1; \
	  grep -E '^(CHAIN|FIGURE|PASS|FAIL)' $(SCAN)/run.log; \
	  grep -q '^PASS scan_shift' $(SCAN)/run.log || { grep -q '^FAIL' $(SCAN)/run.log || \
	  echo "FAIL scan_shift the simulation did not finish, see $(SCAN)/run.log"; exit 1; }

# ------------------------------------------------------------
# Reset X-check
# ------------------------------------------------------------

$(RESET)/reset_xcheck.vvp: checks/reset_xcheck/reset_xcheck_tb.sv $(CELLS) $(SRAMS) $(SIM_NETLIST)
	@mkdir -p $(RESET)
	timeout 900 iverilog -g2012 -s reset_xcheck_tb -o $@ $(CELLS) $(SRAMS) $(SIM_NETLIST) $< > $(RESET)/build.log 2>&1

reset-xcheck:
	@mkdir -p $(RESET)
	@echo "reset_xcheck: four-state run of $(SIM_NETLIST)"
	@$(MAKE) -f $(THIS) --no-print-directory $(RESET)/reset_xcheck.vvp > /dev/null || \
	  { echo "FAIL reset_xcheck the simulation did not build, see $(RESET)/build.log"; exit 1; }
	@$(RUN) vvp -n $(RESET)/reset_xcheck.vvp > $(RESET)/run.log 2>&1; \
	  grep -E '^(START|OUTPUT|FIGURE|PASS|FAIL)' $(RESET)/run.log; \
	  grep -q '^PASS reset_xcheck' $(RESET)/run.log || { grep -q '^FAIL' $(RESET)/run.log || \
	  echo "FAIL reset_xcheck the simulation did not finish, see $(RESET)/run.log"; exit 1; }

# ------------------------------------------------------------
# Idle power
# ------------------------------------------------------------

$(POWER)/activity_taps.sv: checks/idle_power/activity_taps.tcl $(SIM_NETLIST)
	@mkdir -p $(POWER)
	ACTIVITY_TAPS=$@ ACTIVITY_NETS=$(POWER)/activity_nets.txt $(OPENROAD) $< > $(POWER)/taps.log 2>&1

$(POWER)/bench: checks/idle_power/activity_window.sv $(POWER)/activity_taps.sv $(CELLS) $(SRAMS) $(SIM_NETLIST) \
                tb/qrm_tb_pkg.sv tb/rivoli_qrm_tb.sv
	$(VERILATOR) --top-module rivoli_qrm_tb --Mdir $(POWER)/obj -o ../bench -Itb \
	  $(CELLS) $(SRAMS) $(SIM_NETLIST) tb/qrm_tb_pkg.sv tb/rivoli_qrm_tb.sv $(POWER)/activity_taps.sv $< \
	  > $(POWER)/build.log 2>&1

# Each run goes once for the window that the bench prints, and once more to
# count activity in that window. Both runs must pass.
define power_run
	$(RUN) $(POWER)/bench +test=$(1) +period_ns=0.893 > $(POWER)/$(1).log 2>&1; \
	grep -q '^BENCH PASS' $(POWER)/$(1).log || \
	  { echo "FAIL idle_power_ratio the $(1) run fails on the netlist, see $(POWER)/$(1).log"; exit 1; }; \
	from=$$(awk '$$1 == "FIGURE" && $$2 == "$(2)" {print $$3}' $(POWER)/$(1).log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "$(3)" {print $$3}' $(POWER)/$(1).log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "FAIL idle_power_ratio the $(1) run prints no window"; exit 1; }; \
	$(RUN) $(POWER)/bench +test=$(1) +period_ns=0.893 +activity=$(POWER)/$(1).activity \
	  +activity_from_ns=$$from +activity_to_ns=$$to > $(POWER)/$(1).activity.log 2>&1; \
	grep -q '^BENCH PASS' $(POWER)/$(1).activity.log && grep -q '^ACTIVITY' $(POWER)/$(1).activity.log || \
	  { rm -f $(POWER)/$(1).activity; \
	    echo "FAIL idle_power_ratio no activity from the $(1) run, see $(POWER)/$(1).activity.log"; exit 1; }; \
	grep '^ACTIVITY' $(POWER)/$(1).activity.log
endef

$(POWER)/workload.activity: $(POWER)/bench
	@$(call power_run,workload,workload_start_ns,workload_end_ns)

$(POWER)/idle.activity: $(POWER)/bench
	@$(call power_run,idle,idle_start_ns,idle_end_ns)

WORKLOAD_ACTIVITY ?= $(POWER)/workload.activity
IDLE_ACTIVITY     ?= $(POWER)/idle.activity
POWER_REPORTS     ?= $(POWER)

idle-power:
	@mkdir -p $(POWER)
	@echo "idle_power_ratio: $(SIM_NETLIST) on $(SIM_ODB)"
	@$(MAKE) -f $(THIS) --no-print-directory $(POWER)/bench > /dev/null || \
	  { echo "FAIL idle_power_ratio the simulation did not build, see $(POWER)/build.log"; exit 1; }
	@$(MAKE) -f $(THIS) --no-print-directory $(POWER)/workload.activity $(POWER)/idle.activity
	@$(MAKE) -f $(THIS) --no-print-directory idle-power-analysis

idle-power-analysis:
	@mkdir -p $(POWER_REPORTS)
	@POWER_ODB=$(SIM_ODB) POWER_SDC=$(POWER_SDC) SPEF=$(SPEF) ACTIVITY_NETS=$(POWER)/activity_nets.txt \
	  WORKLOAD_ACTIVITY=$(WORKLOAD_ACTIVITY) IDLE_ACTIVITY=$(IDLE_ACTIVITY) \
	  POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) POWER_REPORTS=$(POWER_REPORTS) \
	  $(OPENROAD) -threads $(THREADS) checks/idle_power/power.tcl > $(POWER_REPORTS)/power.log 2>&1; \
	  grep -E '^(ACTIVITY|POWER|FIGURE|PASS|FAIL)' $(POWER_REPORTS)/power.log; \
	  grep -q '^PASS idle_power_ratio' $(POWER_REPORTS)/power.log || { grep -q '^FAIL' $(POWER_REPORTS)/power.log || \
	  echo "FAIL idle_power_ratio the power analysis did not finish, see $(POWER_REPORTS)/power.log"; exit 1; }

# Idle power by group of cells (tree buffers, delay buffers, gates, SRAM
# taps, flops, other), from the activity of idle-power. A report only.
idle-power-breakdown:
	@mkdir -p $(POWER_REPORTS)
	@POWER_ODB=$(SIM_ODB) POWER_SDC=$(POWER_SDC) SPEF=$(SPEF) ACTIVITY_NETS=$(POWER)/activity_nets.txt \
	  WORKLOAD_ACTIVITY=$(WORKLOAD_ACTIVITY) IDLE_ACTIVITY=$(IDLE_ACTIVITY) \
	  POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) POWER_REPORTS=$(POWER_REPORTS) \
	  $(OPENROAD) -threads $(THREADS) checks/idle_power/breakdown.tcl > $(POWER_REPORTS)/breakdown.log 2>&1; \
	  status=$$?; grep -E '^IDLE ' $(POWER_REPORTS)/breakdown.log; exit $$status

# ------------------------------------------------------------
# Checks of the checks
# ------------------------------------------------------------

# Each check runs on a broken input and must fail there: a copy of the
# netlist, or for power the idle activity.
BROKEN = $(MAKE) -f $(THIS) --no-print-directory SIM_ODB=$(SIM_ODB)

checks-sim-test: $(SIM_NETLIST) $(CELLS)
	@mkdir -p $(TEST)/skip $(TEST)/enable $(TEST)/reset $(TEST)/gate
	@for fault in skip enable; do \
	  FAULT=$$fault BROKEN_NETLIST=$(TEST)/$$fault/netlist.v $(OPENROAD) checks/scan_shift/break_chain.tcl \
	    | grep '^BROKEN'; \
	  ! $(BROKEN) SIM_BUILD=$(TEST)/$$fault SIM_NETLIST=$(TEST)/$$fault/netlist.v CELLS=$(CELLS) scan-shift \
	    > $(TEST)/$$fault.log 2>&1 || { echo "checks-sim-test: scan_shift passed a chain with fault $$fault"; exit 1; }; \
	  grep '^FAIL scan_shift' $(TEST)/$$fault.log || exit 1; \
	done
	@PORT=coef_ready BROKEN_NETLIST=$(TEST)/reset/netlist.v $(OPENROAD) checks/reset_xcheck/break_reset.tcl \
	  | grep '^BROKEN'
	@! $(BROKEN) SIM_BUILD=$(TEST)/reset SIM_NETLIST=$(TEST)/reset/netlist.v CELLS=$(CELLS) reset-xcheck \
	  > $(TEST)/reset.log 2>&1 || { echo "checks-sim-test: reset_xcheck passed a flop without reset"; exit 1; }
	@grep '^FAIL reset_xcheck' $(TEST)/reset.log
	@$(MAKE) -f $(THIS) --no-print-directory $(POWER)/workload.activity $(POWER)/idle.activity > /dev/null
	@GATES=$(OPEN_GATES) ACTIVITY_NETS=$(POWER)/activity_nets.txt IDLE_ACTIVITY=$(POWER)/idle.activity \
	  BROKEN_ACTIVITY=$(TEST)/gate/idle.activity $(OPENROAD) checks/idle_power/break_gate.tcl | grep '^BROKEN'
	@! $(MAKE) -f $(THIS) --no-print-directory IDLE_ACTIVITY=$(TEST)/gate/idle.activity POWER_REPORTS=$(TEST)/gate \
	  idle-power-analysis > $(TEST)/gate.log 2>&1 || \
	  { echo "checks-sim-test: idle_power_ratio passed with clock gates forced open"; exit 1; }
	@grep '^FAIL idle_power_ratio' $(TEST)/gate.log
	@echo "checks-sim-test: every check failed on its broken input"
