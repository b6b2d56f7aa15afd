ROOT  := $(abspath ../../..)
BUILD ?= build
UNIT  := $(abspath $(if $(filter /%,$(BUILD)),$(BUILD),$(ROOT)/$(BUILD)))/unit/top

SERVO_RTL := $(ROOT)/rtl/roe_pkg.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/top/strobe_cross.sv \
             $(ROOT)/rtl/host/host_handshake.sv $(ROOT)/rtl/host/host_clock_monitor.sv \
             $(ROOT)/rtl/top/time_servo.sv $(ROOT)/rtl/top/reference_monitor.sv $(ROOT)/rtl/top/timebase.sv \
             $(ROOT)/rtl/top/time_replica.sv
REFERENCE_RTL := $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/top/reference_monitor.sv

SIM := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -O3

.PHONY: all lint servo reference plants reference-plants clean

all: lint servo reference

lint:
	verilator --lint-only -Wall --top-module timebase $(SERVO_RTL)

# SERVO LOOP
# The second is shortened to 10 ms; the run takes a few minutes.
$(UNIT)/servo/Vtb_timebase_servo: tb_timebase_servo.sv $(SERVO_RTL)
	mkdir -p $(UNIT)/servo
	$(SIM) --Mdir $(UNIT)/servo --top-module tb_timebase_servo $(SERVO_RTL) tb_timebase_servo.sv \
	  > $(UNIT)/servo/build.log 2>&1 || (tail -20 $(UNIT)/servo/build.log; exit 1)

servo: $(UNIT)/servo/Vtb_timebase_servo
	$< | tee $(UNIT)/servo/run.log
	grep -q '^PASS' $(UNIT)/servo/run.log

# REFERENCE FREQUENCY
# Seven phases of 110 ms at five oscillator settings.
$(UNIT)/reference/Vtb_reference_monitor: tb_reference_monitor.sv $(REFERENCE_RTL)
	mkdir -p $(UNIT)/reference
	$(SIM) --Mdir $(UNIT)/reference --top-module tb_reference_monitor --timescale 1ns/1ps $(REFERENCE_RTL) \
	  tb_reference_monitor.sv > $(UNIT)/reference/build.log 2>&1 || (tail -20 $(UNIT)/reference/build.log; exit 1)

reference: $(UNIT)/reference/Vtb_reference_monitor
	$< | tee $(UNIT)/reference/run.log
	grep -q '^PASS' $(UNIT)/reference/run.log

# Faults in copies of the monitor, each of which must fail the run with its
# own error line.
REFERENCE_PLANTS := binary_count gate_length range_side first_gate

reference_edit_binary_count   := s/gray_ref  <= count_next ^ (count_next >> 1);/gray_ref  <= count_next;/
reference_expect_binary_count := ppm expected
reference_edit_gate_length    := s/gate == GATE_BITS'(GATE_CYCLES - 1)/gate == GATE_BITS'(GATE_CYCLES)/
reference_expect_gate_length  := ppm expected
reference_edit_range_side     := s/offset_next > 25'(RANGE_PPM) || //
reference_expect_range_side   := out of range reads
reference_edit_first_gate     := s/if (first_done) begin/if (1'b1) begin/
reference_expect_first_gate   := measured before its second gate

reference-plants: $(REFERENCE_PLANTS:%=$(UNIT)/reference-plant-%/result)
	@cat $^
	@! grep -v ': caught by ' $^

$(UNIT)/reference-plant-%/result: tb_reference_monitor.sv $(REFERENCE_RTL)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(REFERENCE_RTL) $(@D)/
	sed -i "$(reference_edit_$*)" $(@D)/reference_monitor.sv
	if cmp -s $(@D)/reference_monitor.sv $(ROOT)/rtl/top/reference_monitor.sv; then \
	  echo "plant $*: edit matched nothing" > $@; exit 0; fi; \
	$(SIM) --Mdir $(@D)/obj --top-module tb_reference_monitor --timescale 1ns/1ps \
	  $(addprefix $(@D)/,$(notdir $(REFERENCE_RTL))) tb_reference_monitor.sv > $(@D)/build.log 2>&1 \
	  || { echo "plant $*: build failed" > $@; exit 0; }; \
	$(@D)/obj/Vtb_reference_monitor > $(@D)/run.log 2>&1; \
	if grep -q '^PASS' $(@D)/run.log; then echo "plant $*: passed, not caught" > $@; \
	elif grep -q '^ERROR.*$(reference_expect_$*)' $(@D)/run.log; then \
	  echo "plant $*: caught by '$(reference_expect_$*)'" > $@; \
	else echo "plant $*: failed, but not in '$(reference_expect_$*)'" > $@; fi

clean:
	rm -rf $(UNIT)/servo $(UNIT)/reference $(UNIT)/plant-* $(UNIT)/reference-plant-*

# PLANTED FAULTS
# Each fault is edited into a copy of the RTL, or set by a plusarg, and
# the run must print the error line of the check it is aimed at. An edit
# that no longer matches its line counts as not caught.
SERVO_PLANTS := start capture sign detector frequency_output settle locked master_step master_spacing radio_step \
                timeout radio_flag freeze proportional_kept requalify qualify clamp seed return_settle return_locked \
                ref_kept watchdog watchdog_locked relock

plant_args_start             := +plant_near_start
plant_expect_start           := set-up: error
plant_file_capture           := time_servo.sv
plant_edit_capture           := s/assign in_range = .*/assign in_range = 1'b1;/
plant_expect_capture         := servo acted outside the capture range
plant_file_sign              := time_servo.sv
plant_edit_sign              := s/integral) - INTEGRAL_BITS'(product_i)/integral) + INTEGRAL_BITS'(product_i)/
plant_expect_sign            := reported error
plant_file_detector          := timebase.sv
plant_edit_detector          := s/: 32'(PPS_CAPTURE_NS));/: 32'(PPS_CAPTURE_NS + 400));/
plant_expect_detector        := true error up to
plant_file_frequency_output  := timebase.sv
plant_edit_frequency_output  := s/assign servo_frequency = term;/assign servo_frequency = term + 32'd1000000;/
plant_expect_frequency_output:= against a reference 30 ppm fast
plant_file_settle            := time_servo.sv
plant_edit_settle            := s/proportional <= 32'(product_p >>> GAIN_SHIFT);/proportional <= -32'(product_p >>> GAIN_SHIFT);/
plant_expect_settle          := true error up to [0-9]* ns after 45 s
plant_file_locked            := time_servo.sv
plant_edit_locked            := s/locked    <= tracking \&\& !clamped \&\& within_lock;/locked    <= 1'b0;/
plant_expect_locked          := servo not locked after 55 s
plant_file_master_step       := timebase.sv
plant_edit_master_step       := s/ref_time + 64'd38;/ref_time + 64'd36;/
plant_expect_master_step     := master count stepped 36
plant_file_master_spacing    := timebase.sv
plant_edit_master_spacing    := s/step_down   = !marker_next \&\& /step_down   = /
plant_expect_master_spacing  := in two cycles in a row
plant_file_radio_step        := timebase.sv
plant_edit_radio_step        := s/time_ns <= time_ns + 64'd8;/time_ns <= time_ns + 64'd9;/
plant_expect_radio_step      := radio count stepped 9
plant_file_timeout           := timebase.sv
plant_edit_timeout           := s/INTERVAL_BITS'(PPS_TIMEOUT + 1)/INTERVAL_BITS'(PPS_TIMEOUT + 100)/
plant_expect_timeout         := ns after the last PPS
plant_file_radio_flag        := timebase.sv
plant_edit_radio_flag        := s/.d(holdover_ref), .q(holdover_sync)/.d(1'b0), .q(holdover_sync)/
plant_expect_radio_flag      := holdover not flagged in clk_radio
plant_file_freeze            := time_servo.sv
plant_edit_freeze            := s/if ((frozen \&\& !frozen_seen) || (result/if ((result/
plant_expect_freeze          := servo still locked in holdover
plant_file_proportional_kept := time_servo.sv
plant_edit_proportional_kept := /^          proportional <= '0;$$/d
plant_expect_proportional_kept := holdover term is not the integral alone
plant_file_requalify         := time_servo.sv
plant_edit_requalify         := s/(usable \&\& !frozen \&\& in_range)/(in_range)/
plant_expect_requalify       := term moved before PPS qualified
plant_file_qualify           := timebase.sv
plant_edit_qualify           := s/good_seconds != 3'(PPS_QUALIFY)/good_seconds != 3'(PPS_QUALIFY - 1)/
plant_expect_qualify         := holdover ended after
plant_file_clamp             := time_servo.sv
plant_edit_clamp             := s/assign proportional_over = .*/assign proportional_over = 1'b0;/
plant_expect_clamp           := in one second after the return
plant_file_seed              := time_servo.sv
plant_edit_seed              := s/seeding ? 22'(SEED_SCALE)/seeding ? -22'(SEED_SCALE)/
plant_expect_seed            := in one second after the return
plant_file_return_settle     := time_servo.sv
plant_edit_return_settle     := $(plant_edit_settle)
plant_expect_return_settle   := 35 s after the return
plant_file_return_locked     := time_servo.sv
plant_edit_return_locked     := $(plant_edit_locked)
plant_expect_return_locked   := servo not locked 45 s after the return
plant_args_ref_kept          := +plant_ref_kept
plant_expect_ref_kept        := reference loss not flagged
plant_file_watchdog          := time_servo.sv
plant_edit_watchdog          := s/else if (since_result == WATCHDOG_BITS'(WATCHDOG))/else if (1'b0)/
plant_expect_watchdog        := no holdover 1.1 s
plant_file_watchdog_locked   := time_servo.sv
plant_edit_watchdog_locked   := $(plant_edit_watchdog)
plant_expect_watchdog_locked := servo locked with the reference stopped
plant_file_relock            := timebase.sv
plant_edit_relock            := 0,/holdover_ref <= 1'b1;/s//holdover_ref <= 1'b0;/
plant_expect_relock          := status after the relock reset

SERVO_PLANTS += slot_scale slot_round

plant_file_slot_scale        := timebase.sv
plant_edit_slot_scale        := s/fraction_rounded\[32:LENGTH_SHIFT\]/fraction_rounded[32:LENGTH_SHIFT - 1]/
plant_expect_slot_scale      := slots advanced the count
plant_file_slot_round        := timebase.sv
plant_edit_slot_round        := s/33'(longint'(1) << (LENGTH_SHIFT - 1))/33'(0)/
plant_expect_slot_round      := slot length [0-9]* where term

plants: $(SERVO_PLANTS:%=$(UNIT)/plant-%/result)
	@cat $^
	@! grep -v ': caught by ' $^

$(UNIT)/plant-%/result: tb_timebase_servo.sv $(SERVO_RTL)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(SERVO_RTL) $(@D)/
	if [ -n "$(plant_file_$*)" ]; then \
	  sed -i "$(plant_edit_$*)" $(@D)/$(plant_file_$*); \
	  if cmp -s $(@D)/$(plant_file_$*) $(ROOT)/rtl/top/$(plant_file_$*); then \
	    echo "plant $*: edit matched nothing" > $@; exit 0; fi; \
	fi; \
	$(SIM) --Mdir $(@D)/obj --top-module tb_timebase_servo $(addprefix $(@D)/,$(notdir $(SERVO_RTL))) \
	  tb_timebase_servo.sv > $(@D)/build.log 2>&1 || { echo "plant $*: build failed" > $@; exit 0; }; \
	$(@D)/obj/Vtb_timebase_servo $(plant_args_$*) > $(@D)/run.log 2>&1; \
	if grep -q '^PASS' $(@D)/run.log; then echo "plant $*: passed, not caught" > $@; \
	elif grep -q '^ERROR.*$(plant_expect_$*)' $(@D)/run.log; then \
	  echo "plant $*: caught by '$(plant_expect_$*)'" > $@; \
	else echo "plant $*: failed, but not in '$(plant_expect_$*)'" > $@; fi
