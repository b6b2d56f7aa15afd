ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/link

PACKAGES := $(ROOT)/rtl/roe_pkg.sv $(ROOT)/rtl/link/line_code_pkg.sv
CODE_RTL := $(PACKAGES) $(ROOT)/rtl/link/enc8b10b.sv $(ROOT)/rtl/link/dec8b10b.sv
RX_RTL   := $(PACKAGES) $(ROOT)/rtl/link/dec8b10b.sv $(ROOT)/rtl/link/link_rx.sv
TX_RTL   := $(PACKAGES) $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/link/enc8b10b.sv $(ROOT)/rtl/link/link_tx.sv
ALL_RTL  := $(CODE_RTL) $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/link/link_rx.sv $(ROOT)/rtl/link/link_tx.sv
TIME_RTL := $(ROOT)/rtl/roe_pkg.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/top/strobe_cross.sv \
            $(ROOT)/rtl/host/host_handshake.sv $(ROOT)/rtl/top/time_servo.sv $(ROOT)/rtl/top/reference_monitor.sv \
            $(ROOT)/rtl/top/timebase.sv $(ROOT)/rtl/top/time_replica.sv

SEED  ?= 1
DWELL ?= 512

.PHONY: all lint test seeds plants timing clean

all: lint test

# LINT
# Package constants that only other units use are not findings here.
lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RX_RTL) --top-module link_rx
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(TX_RTL) --top-module link_tx
	iverilog -g2012 -s link_rx -s link_tx -o $(BUILD)/lint_icarus $(ALL_RTL)

# UNIT TESTS
SIM := verilator --binary --timing --timescale 1ns/1ps -O3 -j 2

$(BUILD)/tb_8b10b/Vtb_8b10b: tb_8b10b.sv $(CODE_RTL)
	mkdir -p $(BUILD)
	$(SIM) --Mdir $(BUILD)/tb_8b10b --top-module tb_8b10b $(CODE_RTL) tb_8b10b.sv

# The lane model mixes int and longint arithmetic on purpose.
$(BUILD)/tb_link_loop_$(DWELL)/Vtb_link_loop: tb_link_loop.sv $(ALL_RTL)
	mkdir -p $(BUILD)
	$(SIM) -Wno-WIDTH -GDWELL=$(DWELL) --Mdir $(BUILD)/tb_link_loop_$(DWELL) \
	  --top-module tb_link_loop $(ALL_RTL) tb_link_loop.sv

$(BUILD)/tb_link_tx_idle/Vtb_link_tx_idle: tb_link_tx_idle.sv $(TX_RTL)
	$(SIM) --Mdir $(BUILD)/tb_link_tx_idle --top-module tb_link_tx_idle $(TX_RTL) tb_link_tx_idle.sv

$(BUILD)/tb_link_tx_restart/Vtb_link_tx_restart: tb_link_tx_restart.sv $(TX_RTL)
	$(SIM) --Mdir $(BUILD)/tb_link_tx_restart --top-module tb_link_tx_restart $(TX_RTL) tb_link_tx_restart.sv

$(BUILD)/tb_link_tx_step/Vtb_link_tx_step: tb_link_tx_step.sv $(TX_RTL)
	$(SIM) --Mdir $(BUILD)/tb_link_tx_step --top-module tb_link_tx_step $(TX_RTL) tb_link_tx_step.sv

$(BUILD)/tb_link_rx_eye/Vtb_link_rx_eye: tb_link_rx_eye.sv $(RX_RTL)
	$(SIM) --Mdir $(BUILD)/tb_link_rx_eye --top-module tb_link_rx_eye $(RX_RTL) tb_link_rx_eye.sv

$(BUILD)/tb_link_rx_framing/Vtb_link_rx_framing: tb_link_rx_framing.sv $(RX_RTL)
	mkdir -p $(BUILD)
	$(SIM) --Mdir $(BUILD)/tb_link_rx_framing --top-module tb_link_rx_framing $(RX_RTL) tb_link_rx_framing.sv

$(BUILD)/tb_timebase_start/Vtb_timebase_start: tb_timebase_start.sv $(TIME_RTL)
	$(SIM) --Mdir $(BUILD)/tb_timebase_start --top-module tb_timebase_start $(TIME_RTL) tb_timebase_start.sv

LOOP := $(BUILD)/tb_link_loop_$(DWELL)/Vtb_link_loop

test: $(BUILD)/tb_8b10b/Vtb_8b10b $(LOOP) $(BUILD)/tb_link_tx_idle/Vtb_link_tx_idle \
      $(BUILD)/tb_link_tx_restart/Vtb_link_tx_restart $(BUILD)/tb_link_tx_step/Vtb_link_tx_step \
      $(BUILD)/tb_link_rx_eye/Vtb_link_rx_eye $(BUILD)/tb_link_rx_framing/Vtb_link_rx_framing \
      $(BUILD)/tb_timebase_start/Vtb_timebase_start
	$(BUILD)/tb_8b10b/Vtb_8b10b
	$(LOOP) +seed=$(SEED) +steps
	$(BUILD)/tb_link_tx_idle/Vtb_link_tx_idle
	$(BUILD)/tb_link_tx_restart/Vtb_link_tx_restart
	$(BUILD)/tb_link_tx_step/Vtb_link_tx_step
	$(BUILD)/tb_link_rx_eye/Vtb_link_rx_eye +sweep=1
	$(BUILD)/tb_timebase_start/Vtb_timebase_start
	$(BUILD)/tb_link_rx_framing/Vtb_link_rx_framing

seeds: $(LOOP)
	for s in 11 12 13 14 15 16 17 18; do $(LOOP) +seed=$$s +steps || exit 1; done

# Every planted fault must make its test fail. The start test of the
# transmitter is planted in a copy that takes every advance as 8 ns, and
# the tap choice in a copy of the receiver that never moves the centre of
# a cut-off run.
$(BUILD)/plant_step/link_tx.sv: $(ROOT)/rtl/link/link_tx.sv
	mkdir -p $(BUILD)/plant_step
	sed -E "s/(beyond +=) .*;/\1 2'd1;/" $< > $@
	test $$(grep -c -E "beyond += 2'd1;" $@) -eq 1

$(BUILD)/plant_step/Vtb_link_tx_step: $(BUILD)/plant_step/link_tx.sv tb_link_tx_step.sv
	$(SIM) --Mdir $(BUILD)/plant_step --top-module tb_link_tx_step \
	  $(filter-out $(ROOT)/rtl/link/link_tx.sv,$(TX_RTL)) $< tb_link_tx_step.sv

$(BUILD)/plant_eye/link_rx.sv: $(ROOT)/rtl/link/link_rx.sv
	mkdir -p $(BUILD)/plant_eye
	sed -E "/start_zero &&/ s/(cut_(high|low) +<=) /\1 1'b0 \&\& /" $< > $@
	test $$(grep -c -E "cut_(high|low) +<= 1'b0 && !?start_zero" $@) -eq 2

$(BUILD)/plant_eye/Vtb_link_rx_eye: $(BUILD)/plant_eye/link_rx.sv tb_link_rx_eye.sv
	$(SIM) --Mdir $(BUILD)/plant_eye --top-module tb_link_rx_eye \
	  $(filter-out $(ROOT)/rtl/link/link_rx.sv,$(RX_RTL)) $< tb_link_rx_eye.sv

# The time base start test is planted in a copy whose slot length leaves
# reset one step long, and must fail on the reset check.
$(BUILD)/plant_length/time_replica.sv: $(ROOT)/rtl/top/time_replica.sv
	mkdir -p $(BUILD)/plant_length
	sed -E "s/(slot_length +<=) NOMINAL_LENGTH;/\1 NOMINAL_LENGTH + 1'b1;/" $< > $@
	test $$(grep -c -E "slot_length +<= NOMINAL_LENGTH \+ 1'b1;" $@) -eq 1

$(BUILD)/plant_length/Vtb_timebase_start: $(BUILD)/plant_length/time_replica.sv tb_timebase_start.sv
	$(SIM) --Mdir $(BUILD)/plant_length --top-module tb_timebase_start \
	  $(filter-out $(ROOT)/rtl/top/time_replica.sv,$(TIME_RTL)) $< tb_timebase_start.sv

$(BUILD)/plant_length.log: $(BUILD)/plant_length/Vtb_timebase_start
	! $< > $@.run
	grep -q '^ERROR slot length [0-9]* in reset' $@.run
	mv $@.run $@

plants: $(BUILD)/plant_length.log

plants: $(BUILD)/tb_8b10b/Vtb_8b10b $(LOOP) $(BUILD)/plant_step/Vtb_link_tx_step $(BUILD)/plant_eye/Vtb_link_rx_eye
	for p in 1 2 3; do ! $(BUILD)/tb_8b10b/Vtb_8b10b +plant=$$p > $(BUILD)/plant_codes_$$p.log || exit 1; done
	for p in 1 2 3 4 5; do ! $(LOOP) +seed=2 +plant=$$p > $(BUILD)/plant_loop_$$p.log || exit 1; done
	! $(BUILD)/plant_step/Vtb_link_tx_step > $(BUILD)/plant_step.log
	! $(BUILD)/plant_eye/Vtb_link_rx_eye > $(BUILD)/plant_eye.log
	@echo "plants: every planted fault failed its test"

# OUT-OF-CONTEXT TIMING
$(BUILD)/link_rx.json: $(RX_RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth_link_rx.log -p "read_slang $(RX_RTL) --top link_rx; synth_ecp5 -nowidelut -json $@; stat"

$(BUILD)/link_tx.json: $(TX_RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth_link_tx.log -p "read_slang $(TX_RTL) --top link_tx; synth_ecp5 -nowidelut -json $@; stat"

$(BUILD)/pnr_%_s8.log: $(BUILD)/%.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 125 \
	  --json $< --log $@ --quiet

$(BUILD)/pnr_%_s7.log: $(BUILD)/%.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context --freq 125 \
	  --json $< --log $@ --quiet

# Grade 8 must reach 167 MHz, a third above clk_radio. Grade 7 is reported.
timing: $(BUILD)/pnr_link_rx_s8.log $(BUILD)/pnr_link_tx_s8.log \
        $(BUILD)/pnr_link_rx_s7.log $(BUILD)/pnr_link_tx_s7.log
	@for f in $^; do echo "$$f: $$(grep 'Max frequency' $$f | tail -1)"; done
	@for f in $(BUILD)/pnr_link_rx_s8.log $(BUILD)/pnr_link_tx_s8.log; do \
	  grep 'Max frequency' $$f | tail -1 | awk '{ if ($$7 < 167) { print FILENAME " below 167 MHz"; exit 1 } }' FILENAME=$$f || exit 1; \
	done

clean:
	rm -rf $(BUILD)/tb_8b10b $(BUILD)/tb_link_loop_* $(BUILD)/tb_link_tx_step $(BUILD)/tb_link_rx_eye \
	  $(BUILD)/tb_link_rx_framing $(BUILD)/plant_step $(BUILD)/plant_eye
	rm -rf $(BUILD)/*.json $(BUILD)/pnr_*.log $(BUILD)/synth_*.log
