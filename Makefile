BUILD ?= build
export BUILD

RTL_COMMON   := rtl/roe_pkg.sv $(wildcard rtl/common/*.sv)
RTL_PACKAGES := rtl/roe_pkg.sv $(sort $(filter-out rtl/roe_pkg.sv,$(shell find rtl -name '*_pkg.sv')))
RTL_ALL      := $(RTL_PACKAGES) $(sort $(filter-out $(RTL_PACKAGES),$(shell find rtl -name '*.sv')))

.PHONY: all ci test docs clocks sim-build lint-rtl unit unit-common unit-top unit-link unit-packet unit-mac unit-switch unit-host \
        model-test clean

all: test

-include model/model.mk
-include formal/formal.mk
-include sim/sim.mk
-include sim/pair.mk
-include sim/coverage.mk
-include flow/flow.mk
-include flow/mutate.mk
-include sim/netlist.mk
include flow/release.mk

# CONTINUOUS INTEGRATION
# Chains run four at a time; see flow/ci.py for the syntax.
CI_SIM_CASES := $(SIM_CI_CASES:%=sim-%)
ci test:
	python3 flow/ci.py --jobs 4 \
	  'lint-rtl>lint>sim-4state>docs' \
	  'model-test>cases>sim-build>$(subst $() ,|,$(CI_SIM_CASES))' \
	  'unit-common>unit-resets>unit-top>unit-link' \
	  'unit-mac>unit-switch>unit-host' \
	  'unit-packet>mutants' \
	  'pins>pins-selftest>clocks>timing-selftest>pack-check>resets'

# DESIGN LINT
lint-rtl:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --timescale 1ns/1ps -Isim/ecp5 --top-module firethorn_top \
	  $(RTL_ALL) $(wildcard sim/ecp5/*.v) sim/ecp5/models.vlt > $(BUILD)/lint/rtl.log 2>&1; \
	  status=$$?; grep -E '^%(Warning|Error)' $(BUILD)/lint/rtl.log | grep -v 'sim/ecp5/'; test $$status -eq 0

# UNIT TESTBENCHES
unit: unit-common unit-top unit-link unit-packet unit-mac unit-switch unit-host

unit-common:
	mkdir -p $(BUILD)/unit/common
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_common \
	  -Mdir $(BUILD)/unit/common -o tb sim/unit/common/tb_common.sv $(RTL_COMMON) > $(BUILD)/unit/common/build.log
	$(BUILD)/unit/common/tb | tee $(BUILD)/unit/common/run.log
	grep -q '^PASS' $(BUILD)/unit/common/run.log

unit-top:
	mkdir -p $(BUILD)/unit/top
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Isim/ecp5 -j 2 \
	  --top-module tb_clocking -Mdir $(BUILD)/unit/top -o tb sim/ecp5/models.vlt sim/unit/top/tb_clocking.sv \
	  $(RTL_COMMON) rtl/host/host_handshake.sv $(wildcard rtl/top/*.sv) $(wildcard sim/ecp5/*.v) > $(BUILD)/unit/top/build.log 2>&1 \
	  || (tail -20 $(BUILD)/unit/top/build.log; exit 1)
	$(BUILD)/unit/top/tb +verilator+rand+reset+2 | tee $(BUILD)/unit/top/run.log
	grep -q '^PASS' $(BUILD)/unit/top/run.log
	$(MAKE) -C sim/unit/top lint servo reference

unit-link:
	$(MAKE) -C sim/unit/link all

unit-packet:
	$(MAKE) -C sim/unit/packet all

unit-mac:
	$(MAKE) -C sim/unit/mac all

unit-switch:
	$(MAKE) -C sim/unit/switch all

unit-host:
	$(MAKE) -C sim/unit/host all

# DOCUMENTS
docs:
	for file in doc/*.rst; do python3 -m docutils --halt=2 $$file /dev/null || exit 1; done

# CONSTRAINT CHECKS
clocks:
	python3 flow/check_clocks.py constraints/firethorn.lpf

# TOP-LEVEL TESTBENCH BUILD
sim-build: $(SIM_DIR)/obj/tb

# REFERENCE MODEL
model-test:
	python3 -m pytest -q tests/model

clean:
	rm -rf $(BUILD)/*
