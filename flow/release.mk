# RELEASE
# The image is built and checked only with the committed settings, so a
# flow setting taken from the environment, or any variable given on the
# command line but BUILD and RELEASE_JOBS, stops the target before anything
# runs.
RELEASE_DIR := $(BUILD)/release
RELEASE_SETTINGS := GRADE SEED SEEDS FLOORPLAN FLOW_SYNTH FLOW_LPF FLOW_RTL NEXTPNR \
                    CROSSINGS_PNR CROSSINGS_OUT CROSSINGS_TIMING CROSSINGS_FILES CROSSINGS_CHECK
RELEASE_OVERRIDES = $(sort $(foreach name,$(RELEASE_SETTINGS),$(if $(filter file,$(origin $(name))),,$(name))) \
                    $(filter-out BUILD RELEASE_JOBS,$(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))))
RELEASE_OTHERS := $(filter-out $(SEED),$(SEEDS))
RELEASE_SEEDS  := $(SEED) $(RELEASE_OTHERS)
RELEASE_JOBS   ?= 4
RELEASE_PNR_DIRS = $(foreach seed,$(RELEASE_SEEDS),$(seed):$(call pnr_dir,$(seed)))

# Sub-makes are called through this name and not through $(MAKE), so that
# make -n prints the release without running any of its steps.
RELEASE_MAKE = $(MAKE) --no-print-directory

.PHONY: release

release-pnr-%:
	$(RELEASE_MAKE) pnr SEED=$*

# Every check runs, its output goes to a file of its own and its exit code
# to results.txt. The bitstream is written from the committed seed only
# when all of them are 0, and the target passes only when the bitstream has
# been written. A step whose input is missing fails at once instead of
# building it again.
release:
	$(if $(RELEASE_OVERRIDES),$(error release: $(RELEASE_OVERRIDES) must keep the committed values))
	$(if $(filter-out 3,$(words $(RELEASE_OTHERS))),$(error release: SEEDS must hold the seed $(SEED) and three others))
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_SEEDS:%=$(RELEASE_DIR)/seed-%)

# SOURCE
	git rev-parse HEAD > $(RELEASE_DIR)/commit.txt 2>&1; echo "commit $$?" >> $(RELEASE_DIR)/results.txt
	git status --porcelain > $(RELEASE_DIR)/tree.txt 2>&1 && test ! -s $(RELEASE_DIR)/tree.txt; \
	  echo "source-tree $$?" >> $(RELEASE_DIR)/results.txt

# BUILD
	$(RELEASE_MAKE) synth > $(RELEASE_DIR)/synth.txt 2>&1; echo "synthesis $$?" >> $(RELEASE_DIR)/results.txt
	test -f $(SYNTH_DIR)/firethorn.json && $(RELEASE_MAKE) merges > $(RELEASE_DIR)/merges.txt 2>&1; \
	  echo "merged-flops $$?" >> $(RELEASE_DIR)/results.txt

# PLACE AND ROUTE
# The four seeds run side by side, one core each. A seed whose folder is
# already in the build cache under the same key is taken from there.
	for entry in $(RELEASE_PNR_DIRS); do \
	  if test -f $${entry#*:}/nextpnr.log; then echo $${entry%%:*}; fi; \
	done > $(RELEASE_DIR)/cached.txt
	test -f $(SYNTH_DIR)/firethorn.json && $(RELEASE_MAKE) -k -j$(RELEASE_JOBS) $(RELEASE_SEEDS:%=release-pnr-%) \
	  > $(RELEASE_DIR)/pnr.txt 2>&1; echo "place-and-route $$?" >> $(RELEASE_DIR)/results.txt

# CHECKS ON EVERY SEED
# A seed has routed when nextpnr wrote its routed design and its log has
# the timing report after routing. nextpnr exits 1 on a failing clock, so
# its exit code alone does not tell.
	for entry in $(RELEASE_PNR_DIRS); do \
	  seed=$${entry%%:*}; dir=$${entry#*:}; out=$(RELEASE_DIR)/seed-$$seed; \
	  cp $$dir/status.txt $$out/status.txt 2> /dev/null; \
	  test -f $$dir/routed.json && grep -q '^Info: Routing complete' $$dir/nextpnr.log; \
	  echo "routed $$?" >> $$out/results.txt; \
	  grep -qx 'routed 0' $$out/results.txt || continue; \
	  python3 flow/timing_report.py $$dir/report.json $$dir/nextpnr.log --summary $$out/timing.json \
	    > $$out/timing.txt 2>&1; echo "timing $$?" >> $$out/results.txt; \
	  $(RELEASE_MAKE) crossings SEED=$$seed > $$out/crossings.txt 2>&1; echo "crossings $$?" >> $$out/results.txt; \
	  nextpnr-ecp5 --85k --package CABGA381 --speed $(GRADE) --json $$dir/routed.json --lpf $(FLOW_LPF) \
	    --no-pack --no-place --no-route --run flow/clock_routes.py > $$out/clock_routes.txt 2>&1; \
	    echo "clock-routes $$?" >> $$out/results.txt; \
	done

# CHECKS ON THE COMMITTED SEED
	test -f $(SYNTH_DIR)/firethorn.json && $(RELEASE_MAKE) resets > $(RELEASE_DIR)/seed-$(SEED)/resets.txt 2>&1; \
	  echo "resets $$?" >> $(RELEASE_DIR)/seed-$(SEED)/results.txt
	test -f $(PNR_DIR)/routed.json && $(RELEASE_MAKE) crossings-selftest > $(RELEASE_DIR)/seed-$(SEED)/crossings_selftest.txt 2>&1; \
	  echo "crossings-selftest $$?" >> $(RELEASE_DIR)/seed-$(SEED)/results.txt
	python3 flow/check_pins.py $(FLOW_LPF) rtl/top/firethorn_top.sv --config $(PNR_DIR)/firethorn.config \
	  > $(RELEASE_DIR)/seed-$(SEED)/pins.txt 2>&1; echo "pins $$?" >> $(RELEASE_DIR)/seed-$(SEED)/results.txt

# SEED RULE
# Every clock, hold included, must be met on the committed seed and on at
# least one of the others. A seed counts when it routed and its timing,
# crossing and clock-route checks passed.
	for seed in $(RELEASE_SEEDS); do \
	  met=0; \
	  for check in routed timing crossings clock-routes; do \
	    grep -qx "$$check 0" $(RELEASE_DIR)/seed-$$seed/results.txt || met=1; \
	  done; \
	  echo "$$met" > $(RELEASE_DIR)/seed-$$seed/met.txt; \
	done
	! grep -qv ' 0$$' $(RELEASE_DIR)/seed-$(SEED)/results.txt && grep -qx 0 $(RELEASE_DIR)/seed-$(SEED)/met.txt; \
	  echo "seed-$(SEED) $$?" >> $(RELEASE_DIR)/results.txt
	cat $(RELEASE_OTHERS:%=$(RELEASE_DIR)/seed-%/met.txt) | grep -qx 0; \
	  echo "second-seed $$?" >> $(RELEASE_DIR)/results.txt

# SEED REPORT
# A part of a seed's report that cannot be shown is marked MISSING, and
# the release fails on it.
	for seed in $(RELEASE_SEEDS); do \
	  out=$(RELEASE_DIR)/seed-$$seed; \
	  if [ $$seed = $(SEED) ]; then echo "seed $$seed, committed"; else echo "seed $$seed"; fi; \
	  echo "  nextpnr            $$(cat $$out/status.txt 2>/dev/null || echo 'MISSING, no status')$$(grep -qx $$seed $(RELEASE_DIR)/cached.txt && echo ', from the build cache')"; \
	  if grep -qx 'routed 0' $$out/results.txt; then \
	    if grep -q '^clock ' $$out/timing.txt; then sed -n '/^clock /,/^hold/p' $$out/timing.txt | sed 's/^/  /'; \
	    else echo "  MISSING clock table"; fi; \
	    grep -q '^hold violations: [0-9]' $$out/timing.txt || echo "  MISSING hold count"; \
	    grep '^timing_report: ' $$out/timing.txt | sed 's/^/  /'; \
	  else \
	    echo "  not routed, so no clock is met and no check of this seed was run"; \
	  fi; \
	  awk '{ printf "  %-19s%s\n", $$1, ($$2 == 0 ? "pass" : "FAIL, exit " $$2) }' $$out/results.txt; \
	  if grep -qx 0 $$out/met.txt; then echo "  seed rule          met"; else echo "  seed rule          not met"; fi; \
	  echo; \
	done > $(RELEASE_DIR)/seeds.txt
	test $$(grep -c '^seed ' $(RELEASE_DIR)/seeds.txt) -eq $(words $(RELEASE_SEEDS)) && ! grep -q MISSING $(RELEASE_DIR)/seeds.txt; \
	  echo "report $$?" >> $(RELEASE_DIR)/results.txt

# BITSTREAM
	if grep -qv ' 0$$' $(RELEASE_DIR)/results.txt; then \
	  echo "bitstream not written, a check failed" > $(RELEASE_DIR)/bitstream.txt; false; \
	else \
	  ecppack --compress --input $(PNR_DIR)/firethorn.config --bit $(RELEASE_DIR)/firethorn.bit > $(RELEASE_DIR)/bitstream.txt 2>&1 \
	    && (cd $(RELEASE_DIR) && sha256sum firethorn.bit > firethorn.bit.sha256); \
	fi; echo "bitstream $$?" >> $(RELEASE_DIR)/results.txt

# REPORT
	{ \
	  echo "commit     $$(head -1 $(RELEASE_DIR)/commit.txt)"; \
	  echo "device     LFE5U-85F CABGA381, grade $(GRADE)"; \
	  echo "seeds      $(SEED) (committed) and $(RELEASE_OTHERS)"; \
	  echo "floorplan  $(FLOORPLAN)"; \
	  echo "sha256     $$(cut -d' ' -f1 $(RELEASE_DIR)/firethorn.bit.sha256 2>/dev/null || echo none)"; \
	  echo; \
	  cat $(RELEASE_DIR)/seeds.txt; \
	  awk '{ printf "%-19s%s\n", $$1, ($$2 == 0 ? "pass" : "FAIL, exit " $$2) }' $(RELEASE_DIR)/results.txt; \
	  echo; \
	  if grep -qx 'bitstream 0' $(RELEASE_DIR)/results.txt; then echo "result     pass"; else echo "result     FAIL"; fi; \
	} > $(RELEASE_DIR)/report.txt
	cat $(RELEASE_DIR)/report.txt
	grep -qx 'bitstream 0' $(RELEASE_DIR)/results.txt
