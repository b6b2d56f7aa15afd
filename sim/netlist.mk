# NETLIST SMOKE TEST
# The logic cells of a synthesized netlist are inlined from the Yosys ECP5
# models, and the top-level testbench drives the result. Block RAM and
# multipliers use the models in sim/netlist, and the clock and I/O cells
# the project's own. sim-netlist synthesizes with the simulation's training
# dwell and runs a shortened steady case. sim-netlist-flow takes the flow's
# own netlist, at the hardware dwell, on a case long enough for a full sweep.
NETLIST_DIR     := $(SIM_DIR)/netlist
NETLIST_RUN_NS  ?= 340000
NETLIST_MODELS  := sim/netlist/DP16KD.v sim/netlist/MULT18X18D.v $(shell yosys-config --datdir)/simcells.v
NETLIST_PREPARE := sim/netlist/prepare.tcl sim/netlist/lut4_map.v

.PHONY: netlist-ram sim-netlist-flow
.PRECIOUS: $(NETLIST_DIR)/%/firethorn.json $(NETLIST_DIR)/%/firethorn_top.v $(NETLIST_DIR)/%/obj/tb

# SYNTHESIS
# The dwell override rides in the file list, because synth.tcl hands every
# line of it to read_slang.
$(NETLIST_DIR)/short/firethorn.json: $(FLOW_RTL) $(FLOW_SYNTH)
	rm -rf $(NETLIST_DIR)/short && mkdir -p $(NETLIST_DIR)/short
	printf '%s\n' -G TRAIN_DWELL_CYCLES=32 $(FLOW_RTL) > $(NETLIST_DIR)/short/rtl.f
	start=$$(date +%s); \
	FLOW_OUT=$(NETLIST_DIR)/short FLOW_FILES=$(NETLIST_DIR)/short/rtl.f \
	  yosys -q -l $(NETLIST_DIR)/short/yosys.log -c $(FLOW_SYNTH) > /dev/null || exit 1; \
	echo "synthesis $$(( $$(date +%s) - start )) s" > $(NETLIST_DIR)/short/synth-time.txt

$(NETLIST_DIR)/flow/firethorn.json: $(SYNTH_DIR)/firethorn.json
	mkdir -p $(NETLIST_DIR)/flow
	cp $< $@

# SIMULATION NETLIST
$(NETLIST_DIR)/%/firethorn_top.v: $(NETLIST_DIR)/%/firethorn.json $(NETLIST_PREPARE)
	start=$$(date +%s); \
	NETLIST_JSON=$< NETLIST_OUT=$@.part yosys -q -l $(NETLIST_DIR)/$*/prepare.log -c sim/netlist/prepare.tcl \
	  > /dev/null || exit 1; \
	echo "netlist $$(( $$(date +%s) - start )) s" > $(NETLIST_DIR)/$*/prepare-time.txt
	mv $@.part $@

# TESTBENCH BUILD
# C++ is compiled file by file at -O1, about 11 minutes on two cores.
# Verilator's default would group it into one file per job at -Os.
NETLIST_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -O3 --x-assign fast --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Isim/ecp5 -Isim/tb --top-module tb_top \
  +define+NETLIST --output-split 20000 --output-groups 0 -MAKEFLAGS 'OPT_FAST=-O1 OPT_SLOW=-O0'

$(NETLIST_DIR)/%/obj/tb: $(NETLIST_DIR)/%/firethorn_top.v $(SIM_TB) sim/tb/host_checks.svh $(SIM_ECP5) $(NETLIST_MODELS)
	start=$$(date +%s); \
	$(NETLIST_VERILATOR) -j 2 -Mdir $(NETLIST_DIR)/$*/obj -o tb $(SIM_VLT) $(SIM_TB) $< $(NETLIST_MODELS) $(SIM_ECP5) \
	  > $(NETLIST_DIR)/$*/build.log 2>&1 || { tail -40 $(NETLIST_DIR)/$*/build.log; exit 1; }; \
	echo "build $$(( $$(date +%s) - start )) s" > $(NETLIST_DIR)/$*/build-time.txt
	touch $@

# RUNS
# Beyond the testbench's own checks, every link must have sent and released
# a whole packet. Arguments: netlist folder, case, run time in ns.
define netlist_run
	rm -f $(NETLIST_DIR)/$(1)/$(2).log
	start=$$(date +%s); \
	$(NETLIST_DIR)/$(1)/obj/tb +case=build/cases/$(2) +run_ns=$(3) +verilator+rand+reset+2 \
	  +verilator+seed+$(SIM_SEED) > $(NETLIST_DIR)/$(1)/$(2).log 2>&1; status=$$?; \
	echo "run $$(( $$(date +%s) - start )) s" > $(NETLIST_DIR)/$(1)/run-time.txt; \
	grep -E '^(INFO .*link [0-9]: [0-9]+ data|ERROR|PASS|FAIL)' $(NETLIST_DIR)/$(1)/$(2).log | tail -30; \
	cat $(NETLIST_DIR)/$(1)/*-time.txt; \
	test $$status -eq 0 && grep -q '^PASS' $(NETLIST_DIR)/$(1)/$(2).log && \
	  python3 sim/netlist/check_packets.py $(NETLIST_DIR)/$(1)/$(2).log
endef

sim-netlist: netlist-ram $(NETLIST_DIR)/short/obj/tb build/cases/steady/stats.txt
	$(call netlist_run,short,steady,$(NETLIST_RUN_NS))

sim-netlist-flow: netlist-ram $(NETLIST_DIR)/flow/obj/tb build/cases/hwdwell/stats.txt
	$(call netlist_run,flow,hwdwell,1100000)

# BLOCK RAM CHECK
# dc_ram goes through the same synthesis and preparation in the playout
# ring's registered x9 form and the mapper buffer's plain x36 form, and is
# compared read by read with its RTL.
$(NETLIST_DIR)/ram/registered.v: RAM_PARAMS := -G WIDTH=72 -G DEPTH_LOG2=11 -G OUTPUT_REG=1
$(NETLIST_DIR)/ram/plain.v: RAM_PARAMS := -G WIDTH=72 -G DEPTH_LOG2=9 -G OUTPUT_REG=0

$(NETLIST_DIR)/ram/%.v: rtl/common/dc_ram.sv $(FLOW_SYNTH) $(NETLIST_PREPARE)
	rm -rf $(NETLIST_DIR)/ram/$* && mkdir -p $(NETLIST_DIR)/ram/$*
	printf '%s\n' $(RAM_PARAMS) rtl/common/dc_ram.sv > $(NETLIST_DIR)/ram/$*/rtl.f
	FLOW_TOP=dc_ram FLOW_OUT=$(NETLIST_DIR)/ram/$* FLOW_FILES=$(NETLIST_DIR)/ram/$*/rtl.f \
	  yosys -q -l $(NETLIST_DIR)/ram/$*/yosys.log -c $(FLOW_SYNTH) > /dev/null
	NETLIST_TOP=dc_ram NETLIST_NAME=dc_ram_$* NETLIST_JSON=$(NETLIST_DIR)/ram/$*/firethorn.json NETLIST_OUT=$@ \
	  yosys -q -l $(NETLIST_DIR)/ram/$*/prepare.log -c sim/netlist/prepare.tcl > /dev/null

$(NETLIST_DIR)/ram/obj/tb: sim/netlist/tb_dc_ram.sv rtl/common/dc_ram.sv $(NETLIST_DIR)/ram/registered.v \
                           $(NETLIST_DIR)/ram/plain.v sim/netlist/DP16KD.v
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTIDRIVEN --top-module tb_dc_ram -Mdir $(NETLIST_DIR)/ram/obj -o tb $^ \
	  > $(NETLIST_DIR)/ram/build.log 2>&1 || { tail -40 $(NETLIST_DIR)/ram/build.log; exit 1; }
	touch $@

netlist-ram: $(NETLIST_DIR)/ram/obj/tb
	$(NETLIST_DIR)/ram/obj/tb +verilator+rand+reset+2 > $(NETLIST_DIR)/ram/run.log 2>&1; \
	  status=$$?; grep -E '^(INFO|ERROR|PASS|FAIL)' $(NETLIST_DIR)/ram/run.log; \
	  test $$status -eq 0 && grep -q '^PASS' $(NETLIST_DIR)/ram/run.log
