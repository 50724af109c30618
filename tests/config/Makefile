# ============================================================
# Makefile
# Unit test of the configuration port
# ============================================================

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/config
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SOURCES := \
	$(ROOT)/rtl/qrm_pkg.sv \
	$(ROOT)/rtl/qrm_clock_gate.sv \
	$(ROOT)/rtl/qrm_reset_sync.sv \
	$(ROOT)/rtl/qrm_config_register.sv \
	$(ROOT)/rtl/qrm_serial_divider.sv \
	$(ROOT)/rtl/qrm_axi_slave.sv \
	$(ROOT)/rtl/qrm_config.sv \
	$(ROOT)/tests/config/qrm_config_tb.sv

.PHONY: test icarus lint clean

test: $(BUILD)/obj_dir/qrm_config_tb
	cd $(ROOT) && $(BUILD)/obj_dir/qrm_config_tb | tee $(BUILD)/test.log
	grep -q "^BENCH PASS" $(BUILD)/test.log

$(BUILD)/obj_dir/qrm_config_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --top qrm_config_tb \
		--Mdir $(BUILD)/obj_dir -o qrm_config_tb \
		-v $(CELLS) $(SOURCES) > $(BUILD)/build.log 2>&1

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --timescale 1ns/1ps --top qrm_config \
		-v $(CELLS) $(filter $(ROOT)/rtl/%,$(SOURCES))
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --timescale 1ns/1ps --top qrm_axi_slave \
		-v $(CELLS) $(filter $(ROOT)/rtl/%,$(SOURCES))

clean:
	rm -rf $(BUILD)/obj_dir $(BUILD)/test.log $(BUILD)/build.log

# the same bench in four-state simulation
icarus:
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/qrm_config_tb.vvp -s qrm_config_tb $(CELLS) $(SOURCES) \
		> $(BUILD)/icarus/build.log 2>&1
	cd $(ROOT) && vvp -n $(BUILD)/icarus/qrm_config_tb.vvp | tee $(BUILD)/icarus/test.log
	grep -q "^BENCH PASS" $(BUILD)/icarus/test.log
