# Power breakdown of a sign-off run

POWER_DIR := build/power
POWER_REPORT ?= runs/power_breakdown.rst

.PHONY: power-report power-report-bad

# Power by class, clock tree, unit and register group, and the SRAMs' power from their access counts
power-report:
	@for input in $(SIGNOFF_DIR)/power/instances.tsv $(SIGNOFF_DIR)/activity/activity.tcl $(SIGNOFF_DIR)/layout/final.v; do \
	  test -f $$input || { echo "$@: FAIL: $$input is missing"; exit 1; }; done
	python3 scripts/power_report.py $(SIGNOFF_DIR) --run "$(SIGNOFF_RUN)" --report $(POWER_REPORT)

# Show that the breakdown fails on a run whose activity file holds no activity
power-report-bad:
	@rm -rf $(POWER_DIR)/bad && mkdir -p $(POWER_DIR)/bad/power $(POWER_DIR)/bad/activity $(POWER_DIR)/bad/layout
	@cp $(SIGNOFF_DIR)/power/instances.tsv $(POWER_DIR)/bad/power/
	@cp $(SIGNOFF_DIR)/layout/final.v $(POWER_DIR)/bad/layout/
	@grep -v '::so::activity' $(SIGNOFF_DIR)/activity/activity.tcl > $(POWER_DIR)/bad/activity/activity.tcl
	@if python3 scripts/power_report.py $(POWER_DIR)/bad > $(POWER_DIR)/bad.log; then \
	  cat $(POWER_DIR)/bad.log; echo "power-report-bad: the run without activity passed"; exit 1; fi
	@grep "FAIL: no activity read" $(POWER_DIR)/bad.log || \
	  { tail -5 $(POWER_DIR)/bad.log; echo "power-report-bad: the failure is not the missing activity"; exit 1; }
	@echo "power-report-bad: the run without activity failed"
