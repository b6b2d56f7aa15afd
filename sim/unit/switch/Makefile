ROOT  := ../../..
RTL   := $(ROOT)/rtl
BUILD := $(ROOT)/build/mac/sim

# Testbench waivers: bookkeeping uses blocking assignments and initial
# values, the main sequence drives inputs with nonblocking assignments to
# avoid races with the clock, the reset is also sampled by the testbench,
# and the shared package holds constants other units use.
TB_WAIVERS := -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY -Wno-SYNCASYNCNET -Wno-UNUSEDPARAM

.PHONY: all lint xcheck classifier scheduler

all: lint xcheck classifier scheduler

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL)/roe_pkg.sv $(RTL)/common/reset_sync.sv $(RTL)/switch/classifier.sv \
	  --top-module classifier
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL)/roe_pkg.sv $(RTL)/switch/scheduler.sv --top-module scheduler

xcheck:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_switch_xcheck.vvp -s tb_switch_xcheck $(RTL)/roe_pkg.sv \
	  $(RTL)/common/reset_sync.sv $(RTL)/switch/classifier.sv $(RTL)/switch/scheduler.sv tb_switch_xcheck.sv
	vvp -n $(BUILD)/tb_switch_xcheck.vvp > $(BUILD)/switch_xcheck.log 2>&1; grep -E "^(PASS|FAIL)" $(BUILD)/switch_xcheck.log || true
	grep -q '^PASS' $(BUILD)/switch_xcheck.log

$(BUILD)/obj_classifier/Vtb_classifier: $(RTL)/common/reset_sync.sv $(RTL)/switch/classifier.sv tb_classifier.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wall $(TB_WAIVERS) --timescale 1ns/1ps -j 2 \
	  --top-module tb_classifier -Mdir $(BUILD)/obj_classifier $(RTL)/roe_pkg.sv $^

$(BUILD)/obj_scheduler/Vtb_scheduler: $(RTL)/switch/scheduler.sv tb_scheduler.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wall $(TB_WAIVERS) --timescale 1ns/1ps -j 2 \
	  --top-module tb_scheduler -Mdir $(BUILD)/obj_scheduler $(RTL)/roe_pkg.sv $^

classifier: $(BUILD)/obj_classifier/Vtb_classifier
	$< +seed=1 > $(BUILD)/classifier_1.log 2>&1; grep -E "^(PASS|FAIL|link|not|host)" $(BUILD)/classifier_1.log || true
	grep -q '^PASS' $(BUILD)/classifier_1.log
	$< +seed=2 > $(BUILD)/classifier_2.log 2>&1; grep -E "^(PASS|FAIL)" $(BUILD)/classifier_2.log || true
	grep -q '^PASS' $(BUILD)/classifier_2.log

scheduler: $(BUILD)/obj_scheduler/Vtb_scheduler
	$< +seed=1 > $(BUILD)/scheduler_1.log 2>&1; grep -E "^(PASS|FAIL|port|full)" $(BUILD)/scheduler_1.log || true
	grep -q '^PASS' $(BUILD)/scheduler_1.log
	$< +seed=2 > $(BUILD)/scheduler_2.log 2>&1; grep -E "^(PASS|FAIL)" $(BUILD)/scheduler_2.log || true
	grep -q '^PASS' $(BUILD)/scheduler_2.log
