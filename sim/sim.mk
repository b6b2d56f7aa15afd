# TOP-LEVEL SIMULATION
SIM_DIR := $(BUILD)/sim
SIM_TB := sim/tb/tb_pkg.sv sim/tb/ru_link.sv sim/tb/far_rx.sv sim/tb/rgmii_phy.sv sim/tb/mdio_phy.sv sim/tb/tb_top.sv
SIM_INCLUDES := $(wildcard sim/tb/*.svh)
SIM_ECP5 := $(sort $(wildcard sim/ecp5/*.v))
SIM_VLT := $(wildcard sim/ecp5/*.vlt)
SIM_PACKAGES := rtl/roe_pkg.sv $(sort $(filter-out rtl/roe_pkg.sv,$(shell find rtl -name '*_pkg.sv')))
SIM_DUT ?= $(SIM_PACKAGES) $(sort $(filter-out $(SIM_PACKAGES),$(shell find rtl -name '*.sv')))
SIM_CI_CASES := steady framing impair badframes resets destreset restart pairskew \
  packetreset txreset rxreset ctrlreset flowswap portloss linkloss
SIM_LONG_CASES := refreset refstop linkloss1ms steerloss steerstart steerrelink
SIM_SHORT_SECOND_CASES := ppsloss
SIM_SEED ?= 1

# Training dwell is cut from 512 to 32 cycles a tap so that every link locks
# inside the model's lock band. Hardware values stay the defaults of tb_top.
SIM_PARAMS ?= -GTRAIN_DWELL_CYCLES=32

SIM_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -O3 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Isim/ecp5 -Isim/tb --top-module tb_top $(SIM_PARAMS)

.PHONY: lint sim-ci sim-long sim-netlist sim-4state

$(SIM_DIR)/obj/tb: $(SIM_TB) $(SIM_INCLUDES) $(SIM_DUT) $(SIM_ECP5)
	mkdir -p $(SIM_DIR)
	$(SIM_VERILATOR) -j 2 -Mdir $(SIM_DIR)/obj -o tb $(SIM_VLT) $(SIM_TB) $(SIM_DUT) $(SIM_ECP5) > $(SIM_DIR)/build.log 2>&1 \
	  || (tail -40 $(SIM_DIR)/build.log; exit 1)

# One case of the reference model. Unknown start values are random per seed.
sim-%: $(SIM_DIR)/obj/tb build/cases/%/stats.txt
	rm -f $(SIM_DIR)/$*.log
	$(SIM_DIR)/obj/tb +case=build/cases/$* +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) \
	  > $(SIM_DIR)/$*.log 2>&1; status=$$?; grep -E '^(INFO .*(link|port) [0-9]:|ERROR|PASS|FAIL)' $(SIM_DIR)/$*.log | tail -60; \
	  test $$status -eq 0 && grep -q '^PASS' $(SIM_DIR)/$*.log

# The cases run two at a time. Logs of an earlier run are removed first, so
# that a case which did not run shows no result.
sim-ci: $(SIM_DIR)/obj/tb $(SIM_CI_CASES:%=build/cases/%/stats.txt)
	rm -f $(SIM_CI_CASES:%=$(SIM_DIR)/%.log)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 2 $(SIM_CI_CASES:%=sim-%) > $(SIM_DIR)/ci.txt 2>&1; status=$$?; \
	for name in $(SIM_CI_CASES); do \
	  echo "$$name: $$(grep -E '^(PASS|FAIL)' $(SIM_DIR)/$$name.log || echo 'no result')"; \
	done; \
	echo "sim-ci took $$(( $$(date +%s) - start )) s"; test $$status -eq 0

# LONG CASES
# Cases of more than about 1 ms of simulated time and the steered loss cases
# run outside CI, two at a time. ppsloss needs a second of 5,000 reference
# cycles, so it has a build of its own with SHORT_SECOND, which sets the time
# base's PPS parameters through the top level.
$(SIM_DIR)/obj-short/tb: $(SIM_TB) $(SIM_INCLUDES) $(SIM_DUT) $(SIM_ECP5)
	mkdir -p $(SIM_DIR)
	$(SIM_VERILATOR) +define+SHORT_SECOND -j 2 -Mdir $(SIM_DIR)/obj-short -o tb $(SIM_VLT) $(SIM_TB) $(SIM_DUT) $(SIM_ECP5) \
	  > $(SIM_DIR)/build-short.log 2>&1 || (tail -40 $(SIM_DIR)/build-short.log; exit 1)

sim-short-%: $(SIM_DIR)/obj-short/tb build/cases/%/stats.txt
	rm -f $(SIM_DIR)/$*.log
	$(SIM_DIR)/obj-short/tb +case=build/cases/$* +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) \
	  > $(SIM_DIR)/$*.log 2>&1; status=$$?; grep -E '^(INFO .*(link|port) [0-9]:|ERROR|PASS|FAIL)' $(SIM_DIR)/$*.log | tail -60; \
	  test $$status -eq 0 && grep -q '^PASS' $(SIM_DIR)/$*.log

sim-long: $(SIM_DIR)/obj/tb $(SIM_LONG_CASES:%=build/cases/%/stats.txt) $(SIM_SHORT_SECOND_CASES:%=build/cases/%/stats.txt)
	rm -f $(SIM_LONG_CASES:%=$(SIM_DIR)/%.log) $(SIM_SHORT_SECOND_CASES:%=$(SIM_DIR)/%.log)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 2 $(SIM_LONG_CASES:%=sim-%) $(SIM_SHORT_SECOND_CASES:%=sim-short-%) \
	  > $(SIM_DIR)/long.txt 2>&1; status=$$?; \
	for name in $(SIM_LONG_CASES) $(SIM_SHORT_SECOND_CASES); do \
	  echo "$$name: $$(grep -E '^(PASS|FAIL)' $(SIM_DIR)/$$name.log || echo 'no result')"; \
	done; \
	echo "sim-long took $$(( $$(date +%s) - start )) s"; test $$status -eq 0

# HOST CASES
# Management words, host frames, MDIO and the register map go through the
# SPI port at 5.9 us a register, so each case runs for one to seven
# milliseconds. That is too long for CI, so they run here, two at a time.
SIM_HOST_CASES := hostring mgmtwords hostframes registers mgmtrelink

.PHONY: sim-host

sim-host: $(SIM_DIR)/obj/tb $(SIM_HOST_CASES:%=build/cases/%/stats.txt)
	rm -f $(SIM_HOST_CASES:%=$(SIM_DIR)/%.log)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 2 $(SIM_HOST_CASES:%=sim-%) > $(SIM_DIR)/host.txt 2>&1; status=$$?; \
	for name in $(SIM_HOST_CASES); do \
	  echo "$$name: $$(grep -E '^(PASS|FAIL)' $(SIM_DIR)/$$name.log || echo 'no result')"; \
	done; \
	echo "sim-host took $$(( $$(date +%s) - start )) s"; test $$status -eq 0

# Testbench lint. The design is read as well but its warnings belong to the
# design's own lint, so only testbench files and errors fail here.
lint:
	mkdir -p $(SIM_DIR)
	verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps -Isim/ecp5 -Isim/tb --top-module tb_top \
	  $(SIM_VLT) $(SIM_TB) $(SIM_DUT) $(SIM_ECP5) > $(SIM_DIR)/lint.log 2>&1; \
	  status=$$?; grep -E '^%(Warning|Error)' $(SIM_DIR)/lint.log | grep -E 'sim/tb/|^%Error' ; \
	  test $$status -eq 0 && ! grep -qE '^%Warning.*sim/tb/|^%Error' $(SIM_DIR)/lint.log

# FOUR-STATE RUN
# Icarus with the behavioural cell models, checking the control outputs for X
# and Z after the power-on sequence.
sim-4state:
	mkdir -p $(SIM_DIR)/4state
	iverilog -g2012 -gno-assertions -o $(SIM_DIR)/4state/tb.vvp -s tb_4state -Isim/ecp5 \
	  sim/tb/tb_4state.sv $(SIM_DUT) $(SIM_ECP5) > $(SIM_DIR)/4state/build.log 2>&1 \
	  || (grep -v 'sorry: constant selects' $(SIM_DIR)/4state/build.log | sort -u | head -20; exit 1)
	vvp -n $(SIM_DIR)/4state/tb.vvp > $(SIM_DIR)/4state/run.log 2>&1; tail -12 $(SIM_DIR)/4state/run.log
	grep -q '^PASS' $(SIM_DIR)/4state/run.log
