# SETTINGS
FLOW_BUILD := $(BUILD)/flow
GRADE      ?= 8
SEED       ?= 6
SEEDS      ?= 1 2 6 14
FLOW_LPF   := constraints/firethorn.lpf
FLOW_SYNTH ?= flow/synth.tcl
FLOORPLAN  ?= flow/floorplan.py
FLOW_RTL   := $(sort $(wildcard rtl/*_pkg.sv rtl/*/*_pkg.sv)) \
              $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*/*.sv)))

# CONTENT KEYS
# Each stage writes into a folder named after a hash of its inputs and
# tool versions, and a stage runs only when its folder is missing. A
# restored build cache is therefore reused whatever its file dates.
flow_hash   = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)
FLOW_TOOLS := $(shell yosys -V 2>&1; nextpnr-ecp5 --version 2>&1 | head -1)
SYNTH_KEY  := $(call flow_hash,$(FLOW_TOOLS) $(FLOW_RTL),$(FLOW_RTL) $(FLOW_SYNTH))
SYNTH_DIR  := $(FLOW_BUILD)/synth-$(SYNTH_KEY)
pnr_key     = $(call flow_hash,$(SYNTH_KEY) $(GRADE) $(1),$(FLOW_LPF) flow/flow.mk $(FLOORPLAN) flow/crossing_routes.py)
pnr_dir     = $(FLOW_BUILD)/pnr-g$(GRADE)-s$(1)-$(call pnr_key,$(1))
PNR_KEY    := $(call pnr_key,$(SEED))
PNR_DIR    := $(call pnr_dir,$(SEED))
PACK_DIR   := $(FLOW_BUILD)/pack-$(PNR_KEY)

NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed $(GRADE) --seed $(SEED) --placer static --router router2

.PHONY: flow synth unit-table merges pnr timing bitstream placement pins pack-check pnr-seeds

# ONE TARGET FOR EVERY RESULT
flow: pins merges timing crossings placement bitstream

# PINS
pins:
	python3 flow/check_pins.py $(FLOW_LPF) rtl/top/firethorn_top.sv

# SYNTHESIS
synth: $(SYNTH_DIR)/firethorn.json

$(SYNTH_DIR)/firethorn.json:
	rm -rf $(SYNTH_DIR).part && mkdir -p $(SYNTH_DIR).part
	printf '%s\n' $(FLOW_RTL) > $(SYNTH_DIR).part/rtl.f
	FLOW_OUT=$(SYNTH_DIR).part FLOW_FILES=$(SYNTH_DIR).part/rtl.f \
	  yosys -q -l $(SYNTH_DIR).part/yosys.log -c $(FLOW_SYNTH) > /dev/null
	mv $(SYNTH_DIR).part $(SYNTH_DIR)

# Cells by unit against the estimates, from a netlist that keeps every
# unit instance as a module.
UNITS_DIR := $(FLOW_BUILD)/units-$(SYNTH_KEY)

unit-table: $(UNITS_DIR)/firethorn.json
	python3 flow/unit_table.py $< | tee $(UNITS_DIR)/units.txt

$(UNITS_DIR)/firethorn.json:
	rm -rf $(UNITS_DIR).part && mkdir -p $(UNITS_DIR).part
	printf '%s\n' $(FLOW_RTL) > $(UNITS_DIR).part/rtl.f
	FLOW_KEEP_UNITS=1 FLOW_OUT=$(UNITS_DIR).part FLOW_FILES=$(UNITS_DIR).part/rtl.f \
	  yosys -q -l $(UNITS_DIR).part/yosys.log -c $(FLOW_SYNTH) > /dev/null
	mv $(UNITS_DIR).part $(UNITS_DIR)

# Flops merged across links or ports show as unequal register counts.
merges: $(SYNTH_DIR)/firethorn.json
	python3 flow/check_merges.py $(SYNTH_DIR)/firethorn.json

# PLACE AND ROUTE
# A run that fails timing is kept with its log, because the same inputs
# give the same result and the failure must stay visible. The routed delays
# for the crossing check are written by nextpnr itself after routing,
# because a routed design read back from its file has lost the wires of some
# global nets.
pnr: $(PNR_DIR)/nextpnr.log

# A seed whose routing does not converge would run on for good, so each run
# is stopped after PNR_LIMIT seconds and then counts as not routed. The
# routed seeds of the current netlist took 15 to 16 minutes, and the seeds
# that did not route had left their least overuse far behind by 40 minutes.
PNR_LIMIT := 2400

$(PNR_DIR)/nextpnr.log: | $(SYNTH_DIR)/firethorn.json
	rm -rf $(PNR_DIR).part && mkdir -p $(PNR_DIR).part/heat
	start=$$(date +%s); \
	CROSSING_ROUTES=$(PNR_DIR).part/crossing-routes.json \
	timeout $(PNR_LIMIT) $(NEXTPNR) --json $(SYNTH_DIR)/firethorn.json --lpf $(FLOW_LPF) $(FLOORPLAN:%=--pre-pack %) \
	  --post-route flow/crossing_routes.py --router2-heatmap $(PNR_DIR).part/heat/router2 --textcfg $(PNR_DIR).part/firethorn.config --write $(PNR_DIR).part/routed.json \
	  --report $(PNR_DIR).part/report.json --detailed-timing-report \
	  --log $(PNR_DIR).part/nextpnr.log > $(PNR_DIR).part/console.txt 2>&1; \
	echo "exit $$? wall $$(( $$(date +%s) - start )) s" > $(PNR_DIR).part/status.txt
	mv $(PNR_DIR).part $(PNR_DIR)
	ln -sfn $(notdir $(PNR_DIR)) $(FLOW_BUILD)/pnr-g$(GRADE)-s$(SEED)-latest

# Every check runs, and the target fails if any of them does.
timing: $(PNR_DIR)/nextpnr.log
	status=0; \
	python3 flow/timing_report.py $(PNR_DIR)/report.json $(PNR_DIR)/nextpnr.log \
	  --summary $(PNR_DIR)/summary.json > $(PNR_DIR)/summary.txt || status=1; \
	cat $(PNR_DIR)/summary.txt $(PNR_DIR)/status.txt; \
	nextpnr-ecp5 --85k --package CABGA381 --speed $(GRADE) --json $(PNR_DIR)/routed.json --lpf $(FLOW_LPF) \
	  --no-pack --no-place --no-route --run flow/clock_routes.py > $(PNR_DIR)/clock_routes.log 2>&1 || status=1; \
	grep clock_routes $(PNR_DIR)/clock_routes.log; \
	python3 flow/check_pins.py $(FLOW_LPF) rtl/top/firethorn_top.sv --config $(PNR_DIR)/firethorn.config || status=1; \
	exit $$status

placement: $(PNR_DIR)/placement.png

# Pictures by clock domain and by unit, each with its key (ImageMagick
# renders the key's text), and router2's overuse summed over its
# iterations.
$(PNR_DIR)/placement.png: | $(PNR_DIR)/nextpnr.log
	python3 flow/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/map-clock.png --by clock --legend $(PNR_DIR)/clock.svg
	python3 flow/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/map-unit.png --by unit --legend $(PNR_DIR)/unit.svg
	magick $(PNR_DIR)/unit.svg $(PNR_DIR)/placement-unit.png
	magick $(PNR_DIR)/clock.svg $@
	python3 flow/congestion_png.py $(PNR_DIR)/heat/router2 $(PNR_DIR)/congestion.png

# BITSTREAM
bitstream: $(PNR_DIR)/firethorn.bit

$(PNR_DIR)/firethorn.bit: | $(PNR_DIR)/nextpnr.log
	ecppack --compress --input $(PNR_DIR)/firethorn.config --bit $@.part
	mv $@.part $@

# PACK CHECK FOR CI
pack-check: pins merges $(PACK_DIR)/nextpnr.log

$(PACK_DIR)/nextpnr.log: | $(SYNTH_DIR)/firethorn.json
	rm -rf $(PACK_DIR).part && mkdir -p $(PACK_DIR).part
	$(NEXTPNR) --json $(SYNTH_DIR)/firethorn.json --lpf $(FLOW_LPF) --pack-only \
	  --log $(PACK_DIR).part/nextpnr.log > /dev/null
	mv $(PACK_DIR).part $(PACK_DIR)

# SEEDS
# The committed seed and three others, two at a time. A seed that fails
# its timing does not stop the others.
pnr-seeds: synth
	$(MAKE) -k -j2 $(addprefix pnr-seed-,$(SEEDS))

pnr-seed-%:
	$(MAKE) --no-print-directory timing SEED=$*

# UNITS OUT OF CONTEXT
# Each unit is placed alone with its clocks a third above target. The
# folder is keyed like the other stages, here in the shell because the
# key depends on the unit. The static placer never legalizes the host hub
# alone (its block RAMs stay overlapped), so the hub takes the heap placer.
OOC_PLACER = $(if $(filter host,$(1)),heap,static)

ooc-%:
	key=$$( (echo '$(FLOW_TOOLS) $* $(GRADE) $(SEED) $(call OOC_PLACER,$*)'; cat $(FLOW_RTL) $(FLOW_SYNTH) flow/ooc_clocks.py) \
	  | sha256sum | cut -c1-16); \
	dir=$(FLOW_BUILD)/ooc-$*-$$key; \
	if [ ! -d $$dir ]; then \
	  rm -rf $$dir.part && mkdir -p $$dir.part && \
	  printf '%s\n' $(FLOW_RTL) > $$dir.part/rtl.f && \
	  FLOW_TOP=$* FLOW_OUT=$$dir.part FLOW_FILES=$$dir.part/rtl.f \
	    yosys -q -l $$dir.part/yosys.log -c $(FLOW_SYNTH) > /dev/null && \
	  { FLOW_UNIT=$* $(subst --placer static,--placer $(call OOC_PLACER,$*),$(NEXTPNR)) \
	      --out-of-context --pre-pack flow/ooc_clocks.py \
	      --json $$dir.part/firethorn.json --report $$dir.part/report.json \
	      --log $$dir.part/nextpnr.log > /dev/null 2>&1; echo "exit $$?" > $$dir.part/status.txt; } && \
	  mv $$dir.part $$dir || exit 1; \
	fi; \
	grep "Max frequency" $$dir/nextpnr.log | tail -n 8; \
	grep -q "exit 0" $$dir/status.txt
include flow/hold_case/hold_case.mk
include flow/crossings.mk
