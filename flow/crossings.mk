# SETTINGS
# CROSSINGS_PNR may name any routed folder. Results never go into it.
CROSSINGS_PNR    ?= $(PNR_DIR)
CROSSINGS_OUT    ?= $(BUILD)/crossings/$(notdir $(CROSSINGS_PNR))
CROSSINGS_TIMING ?= /usr/local/share/trellis/database/ECP5/timing/speed_$(GRADE)/cells.json
CROSSINGS_ROUTES := $(CROSSINGS_PNR)/crossing-routes.json
CROSSINGS_FILES   = --lpf $(FLOW_LPF) --rtl rtl --timing $(CROSSINGS_TIMING) --report $(CROSSINGS_PNR)/report.json
CROSSINGS_CHECK   = python3 flow/check_crossings.py $(CROSSINGS_FILES)

.PHONY: crossings crossings-selftest resets

# ROUTED DELAYS
# Written by the routing run. A run that did not write them fails here.
$(CROSSINGS_ROUTES): | $(CROSSINGS_PNR)/nextpnr.log
	@test -f $@ || { echo "crossings: $@ is missing, the routing run wrote no routed delays"; exit 1; }

# CROSSING CHECK
crossings: $(CROSSINGS_ROUTES)
	mkdir -p $(CROSSINGS_OUT)
	$(CROSSINGS_CHECK) $(CROSSINGS_ROUTES) --figures $(CROSSINGS_OUT)/crossings.json > $(CROSSINGS_OUT)/crossings.txt; \
	  status=$$?; cat $(CROSSINGS_OUT)/crossings.txt; exit $$status

# SELF-TEST
# A long route on one passing synchronizer and a skew on one bit of a
# passing Gray pointer are planted in copies of the routed delays, and the
# check must name each. It runs in make flow after the check itself.
flow: crossings-selftest

crossings-selftest: $(CROSSINGS_ROUTES)
	mkdir -p $(CROSSINGS_OUT)
	for fault in long skew; do \
	  python3 flow/plant_crossing.py $(CROSSINGS_ROUTES) $$fault $(CROSSINGS_OUT)/planted-$$fault.json \
	    $(CROSSINGS_FILES) > $(CROSSINGS_OUT)/planted-$$fault.expect || exit 1; \
	  if $(CROSSINGS_CHECK) $(CROSSINGS_OUT)/planted-$$fault.json > $(CROSSINGS_OUT)/planted-$$fault.txt; then \
	    echo "crossings-selftest: the check passed with a planted $$fault fault"; exit 1; fi; \
	  grep -F -q -f $(CROSSINGS_OUT)/planted-$$fault.expect $(CROSSINGS_OUT)/planted-$$fault.txt \
	    || { echo "crossings-selftest: the check did not name the planted $$fault fault"; exit 1; }; \
	  echo "crossings-selftest: planted $$fault fault caught: $$(cat $(CROSSINGS_OUT)/planted-$$fault.expect)"; \
	done

# RESET CAPTURES
# Every capture of a flop that a reset of another clock clears, checked on
# the synthesized netlist. RESETS_NETLIST may name any synthesized netlist.
RESETS_NETLIST ?= $(SYNTH_DIR)/firethorn.json

flow: resets

resets: $(RESETS_NETLIST)
	python3 flow/check_resets.py $(RESETS_NETLIST)
