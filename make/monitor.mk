# Droop monitor keep-out

KEEPOUT_DEF ?= $(FLOW_DIR)/final.def
KEEPOUT_GDS ?= $(FLOW_DIR)/final.gds
KEEPOUT_DIR ?= build/monitor
KEEPOUT = $(KLAYOUT_PYTHON) scripts/keepout_check.py --settings flow/settings.tcl \
	$(foreach lef,$(GDS_LEFS),--lef $(lef))

# The layout files are tested here rather than named as prerequisites,
# because naming them would make this target rebuild the layout flow.
KEEPOUT_INPUTS = for input in $(1); do \
	  test -f $$input || { echo "$@: FAIL: $$input is missing"; exit 1; }; done

.PHONY: keepout-check keepout-check-bad

# Supply joins, cells, fill and foreign wires in the keep-out of the final layout
keepout-check:
	@$(call KEEPOUT_INPUTS,$(KEEPOUT_DEF) $(KEEPOUT_GDS))
	@mkdir -p $(KEEPOUT_DIR)
	@{ $(KEEPOUT) $(KEEPOUT_DEF) --gds $(KEEPOUT_GDS); echo $$? > $(KEEPOUT_DIR)/keepout_check.status; } \
	  | tee $(KEEPOUT_DIR)/keepout_check.log
	@exit $$(cat $(KEEPOUT_DIR)/keepout_check.status)

# Show that the check fails on copies of the DEF and GDS with a cell, a wire
# of another net and a filler shape planted in the keep-out, and the vias
# of the monitor's sense tap taken out
KEEPOUT_BAD := $(KEEPOUT_DIR)/bad

keepout-check-bad:
	@$(call KEEPOUT_INPUTS,$(KEEPOUT_DEF) $(KEEPOUT_GDS))
	@mkdir -p $(KEEPOUT_BAD)
	@$(KEEPOUT) $(KEEPOUT_DEF) --gds $(KEEPOUT_GDS) --plant-faults $(KEEPOUT_BAD) > $(KEEPOUT_BAD)/plant.log || \
	  { cat $(KEEPOUT_BAD)/plant.log; echo "keepout-check-bad: the faults could not be planted"; exit 1; }
	@grep "^keepout check: planted" $(KEEPOUT_BAD)/plant.log
	@$(KEEPOUT) $(KEEPOUT_BAD)/keepout_bad.def --gds $(KEEPOUT_BAD)/keepout_bad.gds > $(KEEPOUT_BAD)/check.log; \
	  status=$$?; if [ $$status -ne 1 ]; then tail -20 $(KEEPOUT_BAD)/check.log; \
	  echo "keepout-check-bad: the check ended with status $$status, not 1 for broken rules"; exit 1; fi
	@cell=$$(sed -n 's/^keepout check: planted cell \([^ ]*\) .*/\1/p' $(KEEPOUT_BAD)/plant.log); \
	  net=$$(sed -n 's/^keepout check: planted wire of net \([^ ]*\) .*/\1/p' $(KEEPOUT_BAD)/plant.log); \
	  fill=$$(sed -n 's/^keepout check: planted \(filler shape on .*\)/\1/p' $(KEEPOUT_BAD)/plant.log); \
	  grep -E "^FAIL: \(a\) VDD port 1 .* reaches no core strap" $(KEEPOUT_BAD)/check.log && \
	  grep -E "^FAIL: \(a\) VDD port 2 .* reaches no core strap" $(KEEPOUT_BAD)/check.log && \
	  grep -F "FAIL: (b) cell $$cell " $(KEEPOUT_BAD)/check.log && \
	  grep -F "FAIL: (c) $$fill in the keep-out" $(KEEPOUT_BAD)/check.log && \
	  grep -F "FAIL: (d) net $$net: " $(KEEPOUT_BAD)/check.log || \
	  { grep "^FAIL" $(KEEPOUT_BAD)/check.log | head -20; echo "keepout-check-bad: a planted fault was missed"; exit 1; }
	@echo "keepout-check-bad: every planted fault was found"
