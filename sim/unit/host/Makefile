ROOT  := ../../..
RTL   := $(ROOT)/rtl
BUILD := $(ROOT)/build/host/sim

HOST_RTL := $(RTL)/roe_pkg.sv $(RTL)/common/sync_bit.sv $(RTL)/common/reset_sync.sv \
            $(RTL)/common/dc_ram.sv $(RTL)/host/spi_slave.sv \
            $(RTL)/host/host_handshake.sv $(RTL)/host/host_stats.sv $(RTL)/host/host_clock_monitor.sv \
            $(RTL)/host/host_mgmt_rx.sv $(RTL)/host/host_mgmt_tx.sv $(RTL)/host/host_frames.sv \
            $(RTL)/host/host_mdio.sv $(RTL)/host/host_station.sv $(RTL)/host/host.sv
TB       := $(ROOT)/sim/tb/mdio_phy.sv tb_host.sv

.PHONY: all lint host stats refmon fourstate plant

all: lint host stats refmon fourstate

# The shared package holds constants that other units use.
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module host $(HOST_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module host_station $(HOST_RTL)

$(BUILD)/obj/Vtb_host: $(HOST_RTL) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
	  --top-module tb_host -Mdir $(BUILD)/obj $^

host: $(BUILD)/obj/Vtb_host
	$< > $(BUILD)/host.log 2>&1; grep -E "^(PASS|FAIL|ERROR)" $(BUILD)/host.log | head -20 || true
	grep -q '^PASS' $(BUILD)/host.log

# The statistics counters alone, against a cycle-exact model.
STATS_RTL := $(RTL)/common/sync_bit.sv $(RTL)/common/reset_sync.sv $(RTL)/common/dc_ram.sv $(RTL)/host/host_stats.sv

$(BUILD)/stats/Vtb_stats: $(STATS_RTL) tb_stats.sv
	mkdir -p $(BUILD)/stats
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module tb_stats -Mdir $(BUILD)/stats $^ > $(BUILD)/stats/build.log 2>&1 || (tail -20 $(BUILD)/stats/build.log; exit 1)

stats: $(BUILD)/stats/Vtb_stats
	$< > $(BUILD)/stats.log 2>&1; grep -E "^(tb_stats|PASS|FAIL|ERROR)" $(BUILD)/stats.log | head -20 || true
	grep -q '^PASS' $(BUILD)/stats.log

# The reference monitor alone at the slowest, nominal and fastest clk_osc.
$(BUILD)/refmon/Vtb_ref_monitor: $(RTL)/common/sync_bit.sv $(RTL)/common/reset_sync.sv $(RTL)/host/host_clock_monitor.sv tb_ref_monitor.sv
	mkdir -p $(BUILD)/refmon
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module tb_ref_monitor -Mdir $(BUILD)/refmon $^ > $(BUILD)/refmon/build.log 2>&1

refmon: $(BUILD)/refmon/Vtb_ref_monitor
	$< > $(BUILD)/refmon.log 2>&1; grep -E "^(INFO|PASS|FAIL|ERROR)" $(BUILD)/refmon.log | head -20 || true
	grep -q '^PASS' $(BUILD)/refmon.log

# Icarus is too slow for the whole sequence, so the four-state run covers
# reset and the reset values only.
fourstate: $(HOST_RTL) $(TB)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_host.vvp $^
	vvp -n $(BUILD)/tb_host.vvp +reset_only > $(BUILD)/fourstate.log 2>&1; grep -E "^(PASS|FAIL|ERROR)" $(BUILD)/fourstate.log | head -20 || true
	grep -q '^PASS' $(BUILD)/fourstate.log

plant:
	python3 plant.py $(RTL)/host $(BUILD)/plant
