ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/packet

COMMON      := $(ROOT)/rtl/roe_pkg.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/sync_bit.sv \
               $(ROOT)/rtl/common/sync_pulse.sv $(ROOT)/rtl/common/dc_ram.sv \
               $(ROOT)/rtl/common/secded_enc64.sv $(ROOT)/rtl/common/secded_dec64.sv
MAPPER_RTL  := $(COMMON) $(ROOT)/rtl/packet/secded_split.sv $(ROOT)/rtl/packet/mapper.sv
PLAYOUT_RTL := $(COMMON) $(ROOT)/rtl/packet/secded_split.sv $(ROOT)/rtl/packet/playout.sv

# Package constants that only other units use are not lint findings here.
LINT := verilator --lint-only -Wall -Wno-UNUSEDPARAM
SIM  := verilator --binary -j 2 --timing --assert -O3 -Wno-fatal -Wno-lint -Wno-style

LOSS_CASES    := steerloss_p6 steerloss_p10 steerloss_p16 steerloss_m6 steerloss_m10 steerloss_m16 \
  startloss_p6 startloss_p10 startloss_p16 startloss_m6 startloss_m10 startloss_m16 \
  relinkloss_p6 relinkloss_p10 relinkloss_p16 relinkloss_m6 relinkloss_m10 relinkloss_m16 \
  ninthloss_p10 ninthloss_m10
PLAYOUT_CASES := inorder reorder lost duplicate late early misdirected flipseq restart lockout ecc stall stalltail reset framestart cut random steer stepback timeload timeahead cutreset \
  $(LOSS_CASES)
LINK_CASES    := inorder lost duplicate flipseq restart lockout alignqueue reset framestart random steer stepback timeload timeahead \
  $(LOSS_CASES)
LINK_TX_RTL   := $(ROOT)/rtl/link/line_code_pkg.sv $(ROOT)/rtl/link/enc8b10b.sv $(ROOT)/rtl/link/link_tx.sv

.PHONY: all lint test test-secded test-mapper test-playout test-link-tx test-wrap lead-selftest timing clean

all: lint test

lint:
	$(LINT) $(MAPPER_RTL) --top-module mapper
	$(LINT) $(PLAYOUT_RTL) --top-module playout

# UNIT TESTS
SECDED_RTL := $(ROOT)/rtl/common/secded_enc64.sv $(ROOT)/rtl/common/secded_dec64.sv $(ROOT)/rtl/packet/secded_split.sv

$(BUILD)/tb_secded_split/tb: tb_secded_split.sv $(SECDED_RTL)
	mkdir -p $(BUILD)/tb_secded_split
	$(SIM) --Mdir $(BUILD)/tb_secded_split -o tb --top-module tb_secded_split $(SECDED_RTL) tb_secded_split.sv > /dev/null

test-secded: $(BUILD)/tb_secded_split/tb
	$(BUILD)/tb_secded_split/tb > $(BUILD)/tb_secded_split.log
	grep -E '^(ERROR|PASS|FAIL|secded_split)' $(BUILD)/tb_secded_split.log | head -20
	grep -q '^PASS' $(BUILD)/tb_secded_split.log

$(BUILD)/tb_mapper/tb: tb_mapper.sv $(MAPPER_RTL)
	mkdir -p $(BUILD)/tb_mapper
	$(SIM) --Mdir $(BUILD)/tb_mapper -o tb --top-module tb_mapper $(MAPPER_RTL) tb_mapper.sv > /dev/null

$(BUILD)/tb_playout/tb: tb_playout.sv $(PLAYOUT_RTL)
	mkdir -p $(BUILD)/tb_playout
	$(SIM) --Mdir $(BUILD)/tb_playout -o tb --top-module tb_playout $(PLAYOUT_RTL) tb_playout.sv > /dev/null

test-mapper: $(BUILD)/tb_mapper/tb
	$(BUILD)/tb_mapper/tb > $(BUILD)/tb_mapper.log
	grep -E '^(ERROR|PASS|FAIL|frames)' $(BUILD)/tb_mapper.log | head -20
	grep -q '^PASS' $(BUILD)/tb_mapper.log

test-playout: $(BUILD)/tb_playout/tb
	for name in $(PLAYOUT_CASES); do \
	  $(BUILD)/tb_playout/tb +case=$$name > $(BUILD)/tb_playout_$$name.log; \
	  grep -E '^(ERROR|PASS|FAIL)' $(BUILD)/tb_playout_$$name.log | head -5; \
	  grep -q '^PASS' $(BUILD)/tb_playout_$$name.log || exit 1; \
	done

# the same cases with the real link_tx taking the words
$(BUILD)/tb_playout_link/tb: tb_playout.sv $(PLAYOUT_RTL) $(LINK_TX_RTL)
	mkdir -p $(BUILD)/tb_playout_link
	$(SIM) -DUSE_LINK_TX --Mdir $(BUILD)/tb_playout_link -o tb --top-module tb_playout \
	  $(PLAYOUT_RTL) $(LINK_TX_RTL) tb_playout.sv > /dev/null

test-link-tx: $(BUILD)/tb_playout_link/tb
	for name in $(LINK_CASES); do \
	  $(BUILD)/tb_playout_link/tb +case=$$name > $(BUILD)/tb_playout_link_$$name.log; \
	  grep -E '^(ERROR|PASS|FAIL|link_tx)' $(BUILD)/tb_playout_link_$$name.log | head -5; \
	  grep -q '^PASS' $(BUILD)/tb_playout_link_$$name.log || exit 1; \
	done

# The ring and link_tx keep only the low 32 bits of most times, so some
# cases run once more with the counter's low half wrapping through 2**32
# about 231 us in. That is 500 ns before the first released word of the
# inorder case, between its start decision and the start itself.
WRAP_CASES := inorder lost restart random

$(BUILD)/tb_playout_wrap/tb: tb_playout.sv $(PLAYOUT_RTL) $(LINK_TX_RTL)
	mkdir -p $(BUILD)/tb_playout_wrap
	$(SIM) -DUSE_LINK_TX -GOFFSET_NS=64\'d8589703540 --Mdir $(BUILD)/tb_playout_wrap -o tb --top-module tb_playout \
	  $(PLAYOUT_RTL) $(LINK_TX_RTL) tb_playout.sv > /dev/null

test-wrap: $(BUILD)/tb_playout_wrap/tb
	for name in $(WRAP_CASES); do \
	  $(BUILD)/tb_playout_wrap/tb +case=$$name > $(BUILD)/tb_playout_wrap_$$name.log; \
	  grep -E '^(ERROR|PASS|FAIL)' $(BUILD)/tb_playout_wrap_$$name.log | head -5; \
	  grep -q '^PASS' $(BUILD)/tb_playout_wrap_$$name.log || exit 1; \
	done

test: test-secded test-mapper test-playout test-link-tx test-wrap

# TRANSMIT LEAD SELF-TEST
# The lead case must fail on a copy of the package whose transmit lead is
# cut to 32 cycles, and pass on the committed one.
$(BUILD)/lead_short/roe_pkg.sv: $(ROOT)/rtl/roe_pkg.sv
	mkdir -p $(BUILD)/lead_short
	sed -E 's/(TX_LEAD_CYCLES *= *)[0-9]+/\132/' $< > $@
	grep -q 'TX_LEAD_CYCLES = 32;' $@

$(BUILD)/lead_short/tb: $(BUILD)/lead_short/roe_pkg.sv tb_playout.sv $(PLAYOUT_RTL) $(LINK_TX_RTL)
	$(SIM) -DUSE_LINK_TX --Mdir $(BUILD)/lead_short -o tb --top-module tb_playout $< \
	  $(filter-out $(ROOT)/rtl/roe_pkg.sv,$(PLAYOUT_RTL)) $(LINK_TX_RTL) tb_playout.sv > /dev/null

lead-selftest: $(BUILD)/tb_playout_link/tb $(BUILD)/lead_short/tb
	$(BUILD)/tb_playout_link/tb +case=alignqueue > $(BUILD)/lead_committed.log || true
	$(BUILD)/lead_short/tb +case=alignqueue > $(BUILD)/lead_short.log || true
	grep -H -E '^(alignqueue|PASS|FAIL)' $(BUILD)/lead_committed.log $(BUILD)/lead_short.log
	grep -q '^PASS' $(BUILD)/lead_committed.log
	grep -q '^FAIL' $(BUILD)/lead_short.log

# OUT-OF-CONTEXT TIMING
# Both clocks are constrained a third above their rates, 167 and 133 MHz.
$(BUILD)/clocks.py:
	mkdir -p $(BUILD)
	echo 'ctx.addClock("clk_radio", 167)' > $@
	echo 'ctx.addClock("clk_packet", 133)' >> $@

$(BUILD)/mapper.json: $(MAPPER_RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth_mapper.log -p "read_slang $(MAPPER_RTL) --top mapper; synth_ecp5 -nowidelut -json $@; stat"

$(BUILD)/playout.json: $(PLAYOUT_RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth_playout.log -p "read_slang $(PLAYOUT_RTL) --top playout; synth_ecp5 -nowidelut -json $@; stat"

$(BUILD)/pnr_%.log: $(BUILD)/%.json $(BUILD)/clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed 1 \
	  --pre-pack $(BUILD)/clocks.py --json $< --log $@ --quiet

timing: $(BUILD)/pnr_mapper.log $(BUILD)/pnr_playout.log
	grep -H -E "Max frequency|(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD): +[0-9]+/" $^

clean:
	rm -rf $(BUILD)/tb_secded_split $(BUILD)/tb_mapper $(BUILD)/tb_playout $(BUILD)/*.json $(BUILD)/*.log $(BUILD)/clocks.py
