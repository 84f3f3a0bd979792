# IR drop and supply EM reports of the hand-off

SIGNOFF_DIR ?= build/signoff/beguinet
IR_DIR ?= build/signoff/beguinet/ir
IR_DEF ?= $(FLOW_DIR)/final.def
EM_DEF ?= $(FLOW_DIR)/final.def
SIGNOFF_RUN ?=
IR_EM_DIR := build/ir_em
IR_REPORT ?= runs/ir_report.rst
IR_PICTURE ?= runs/ir_drop_map.png
EM_REPORT ?= runs/em_report.rst

.PHONY: ir-report em-report ir-report-bad em-report-bad

# The DEF is tested here and never named as a prerequisite, because a
# prerequisite from the flow would start the whole layout flow again
IR_EM_INPUTS = @for input in $(SIGNOFF_DIR)/layout/final.def $(SIGNOFF_DIR)/report.json $(1); do \
	  test -f $$input || { echo "$@: FAIL: $$input is missing"; exit 1; }; done

# Worst static drop of each rail, pad currents and drop map at the peak workload
ir-report:
	$(call IR_EM_INPUTS,$(IR_DEF) $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv)
	python3 scripts/ir_report.py $(SIGNOFF_DIR) --ir $(IR_DIR) --def $(IR_DEF) --run "$(SIGNOFF_RUN)" \
	  --report $(IR_REPORT) --picture $(IR_PICTURE)

# Worst wire and via of each supply layer against the halved LEF limit
em-report:
	$(call IR_EM_INPUTS,$(EM_DEF) $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv)
	python3 scripts/em_check.py $(IR_DIR) --def $(EM_DEF) --signoff-dir $(SIGNOFF_DIR) --run "$(SIGNOFF_RUN)" \
	  --report $(EM_REPORT)

# Copy the layout that the run judged with one cell moved by a site
IR_EM_MOVED = awk '!moved && / \+ PLACED \( / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 480; break }; \
	  moved = 1; print "planted: " $$2 " moved by 0.48 um" > "/dev/stderr" } 1' \
	  $(SIGNOFF_DIR)/layout/final.def > $(1)

# Show that the report fails on a VDD current file scaled up by a quarter,
# and on a DEF with one cell moved
ir-report-bad:
	$(call IR_EM_INPUTS,$(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv)
	@rm -rf $(IR_EM_DIR)/bad && mkdir -p $(IR_EM_DIR)/bad/ir
	@cp $(IR_DIR)/VSS.* $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VDD.tcl $(IR_DIR)/VDD.log $(IR_EM_DIR)/bad/ir/
	@awk -F, -v OFS=, 'NR > 1 { $$7 = sprintf("%.4e", $$7 * 1.25) } 1' $(IR_DIR)/VDD.current.csv \
	  > $(IR_EM_DIR)/bad/ir/VDD.current.csv
	@echo "planted: VDD.current.csv scaled by 1.25"
	@if python3 scripts/ir_report.py $(SIGNOFF_DIR) --ir $(IR_EM_DIR)/bad/ir --def $(SIGNOFF_DIR)/layout/final.def \
	  --report $(IR_EM_DIR)/bad/ir_report.rst > $(IR_EM_DIR)/bad/scaled.log; then \
	  cat $(IR_EM_DIR)/bad/scaled.log; echo "ir-report-bad: the scaled current file passed"; exit 1; fi
	@grep "^FAIL: VDD: the feed points give" $(IR_EM_DIR)/bad/scaled.log && \
	  test $$(grep -c "^FAIL" $(IR_EM_DIR)/bad/scaled.log) = 1 || \
	  { cat $(IR_EM_DIR)/bad/scaled.log; echo "ir-report-bad: the scaled current file failed for another reason"; exit 1; }
	@$(call IR_EM_MOVED,$(IR_EM_DIR)/bad/moved.def)
	@if python3 scripts/ir_report.py $(SIGNOFF_DIR) --ir $(IR_DIR) --def $(IR_EM_DIR)/bad/moved.def \
	  > $(IR_EM_DIR)/bad/moved.log; then \
	  cat $(IR_EM_DIR)/bad/moved.log; echo "ir-report-bad: the moved cell passed"; exit 1; fi
	@grep -F "FAIL: $(IR_EM_DIR)/bad/moved.def" $(IR_EM_DIR)/bad/moved.log | grep "is not the layout that sign-off run" && \
	  test $$(grep -c "^FAIL" $(IR_EM_DIR)/bad/moved.log) = 1 || \
	  { cat $(IR_EM_DIR)/bad/moved.log; echo "ir-report-bad: the moved cell failed for another reason"; exit 1; }
	@rm -f $(IR_EM_DIR)/bad/moved.def
	@echo "ir-report-bad: the scaled current file and the moved cell failed"

# Show that the EM report fails on a DEF with one cell moved
em-report-bad:
	$(call IR_EM_INPUTS,$(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv)
	@mkdir -p $(IR_EM_DIR)/bad
	@$(call IR_EM_MOVED,$(IR_EM_DIR)/bad/em_moved.def)
	@if python3 scripts/em_check.py $(IR_DIR) --def $(IR_EM_DIR)/bad/em_moved.def --signoff-dir $(SIGNOFF_DIR) \
	  --report $(IR_EM_DIR)/bad/em_report.rst > $(IR_EM_DIR)/bad/em_moved.log; then \
	  cat $(IR_EM_DIR)/bad/em_moved.log; echo "em-report-bad: the moved cell passed"; exit 1; fi
	@grep -F "FAIL: $(IR_EM_DIR)/bad/em_moved.def" $(IR_EM_DIR)/bad/em_moved.log | grep "is not the layout that sign-off run" || \
	  { cat $(IR_EM_DIR)/bad/em_moved.log; echo "em-report-bad: the moved cell failed for another reason"; exit 1; }
	@rm -f $(IR_EM_DIR)/bad/em_moved.def
	@echo "em-report-bad: the moved cell failed"
