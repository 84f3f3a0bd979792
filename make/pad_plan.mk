# Pad plan of the chip

PAD_DEF ?= $(FLOW_DIR)/final.def
PAD_RUN ?=
PAD_PLAN_DIR := build/pad_plan
PAD_REPORT ?= runs/pad_plan.rst

.PHONY: pad-plan pad-plan-bad

# The DEF is tested here and never named as a prerequisite, because a
# prerequisite from the flow would start the whole layout flow again
pad-plan:
	@test -f $(PAD_DEF) || { echo "pad-plan: FAIL: $(PAD_DEF) is missing"; exit 1; }
	python3 scripts/pad_plan.py $(PAD_DEF) --run "$(PAD_RUN)" --out $(PAD_REPORT)

# Show that the check fails on a copy of the DEF with a west and a south pad
# swapped and a north IOVDD pad made an input pad, and on a DEF cut short
pad-plan-bad:
	@test -f $(PAD_DEF) || { echo "pad-plan-bad: FAIL: $(PAD_DEF) is missing"; exit 1; }
	@mkdir -p $(PAD_PLAN_DIR)
	@python3 scripts/pad_plan.py $(PAD_DEF) --plant-faults $(PAD_PLAN_DIR)/planted.def \
	  > $(PAD_PLAN_DIR)/plant.log || { cat $(PAD_PLAN_DIR)/plant.log; exit 1; }
	@grep "^pad plan: planted" $(PAD_PLAN_DIR)/plant.log
	@if python3 scripts/pad_plan.py $(PAD_PLAN_DIR)/planted.def --run planted --out $(PAD_PLAN_DIR)/planted.rst \
	  > $(PAD_PLAN_DIR)/planted.log; then \
	  cat $(PAD_PLAN_DIR)/planted.log; echo "pad-plan-bad: the planted faults passed"; exit 1; fi
	@west=$$(sed -n 's/^pad plan: planted swap of \([^ ]*\) .*/\1/p' $(PAD_PLAN_DIR)/plant.log); \
	  south=$$(sed -n 's/^pad plan: planted swap of .* and \([^ ]*\) .*/\1/p' $(PAD_PLAN_DIR)/plant.log); \
	  grep -F "FAIL: ports 0 and 1 on the west side: $$west on the south side" $(PAD_PLAN_DIR)/planted.log && \
	  grep -F "FAIL: clocks, reset, SPI, interrupt and sync on the south side: $$south on the west side" \
	    $(PAD_PLAN_DIR)/planted.log && \
	  grep -F "FAIL: four IOVDD and four IOVSS pads: 3 IOVDD, not 4" $(PAD_PLAN_DIR)/planted.log || \
	  { cat $(PAD_PLAN_DIR)/planted.log; echo "pad-plan-bad: a planted fault was missed"; exit 1; }
	@sed '/^END PINS/,$$d' $(PAD_DEF) > $(PAD_PLAN_DIR)/cut.def
	@if python3 scripts/pad_plan.py $(PAD_PLAN_DIR)/cut.def > $(PAD_PLAN_DIR)/cut.log; then \
	  cat $(PAD_PLAN_DIR)/cut.log; echo "pad-plan-bad: the cut DEF passed"; exit 1; fi
	@grep "^FAIL: the pad plan cannot be made: .* without PINS" $(PAD_PLAN_DIR)/cut.log || \
	  { cat $(PAD_PLAN_DIR)/cut.log; echo "pad-plan-bad: the cut DEF failed for another reason"; exit 1; }
	@rm -f $(PAD_PLAN_DIR)/cut.def
	@echo "pad-plan-bad: the swapped pads, the lost IOVDD pad and the cut DEF were found"
