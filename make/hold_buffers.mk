# Hold buffers by endpoint kind and clock pair

HOLD_NETLIST ?= $(FLOW_DIR)/views/beguinet.v
HOLD_DEF ?= $(FLOW_DIR)/final.def
HOLD_RUN ?=
HOLD_TSV ?=
HOLD_DIR := build/hold_buffers

.PHONY: hold-buffers hold-buffers-bad

# Break the hold buffers of the netlist down, with the DEF's placement for the
# distance between scan neighbours; builds nothing of the flow
hold-buffers:
	@for input in $(HOLD_NETLIST) $(HOLD_DEF); do \
	  test -f $$input || { echo "$@: FAIL: $$input is missing"; exit 1; }; done
	python3 scripts/hold_buffers.py $(HOLD_NETLIST) --def $(HOLD_DEF) --run "$(HOLD_RUN)" \
	  $(if $(HOLD_TSV),--tsv $(HOLD_TSV))

# Show that the breakdown passes on a small netlist and fails on the planted
# faults: the same netlist without any hold buffer, and with a line that is
# no Verilog
hold-buffers-bad:
	@mkdir -p $(HOLD_DIR)
	@python3 scripts/hold_buffers.py tests/cases/hold_small.v > $(HOLD_DIR)/small.log || \
	  { cat $(HOLD_DIR)/small.log; echo "$@: the good netlist failed"; exit 1; }
	@grep -q "^3 hold buffers" $(HOLD_DIR)/small.log || \
	  { cat $(HOLD_DIR)/small.log; echo "$@: the good netlist did not give its 3 hold buffers"; exit 1; }
	@echo "$@: tests/cases/hold_small.v passed with 3 hold buffers"
	@if python3 scripts/hold_buffers.py tests/cases/hold_none.v > $(HOLD_DIR)/none.log; then \
	  cat $(HOLD_DIR)/none.log; echo "$@: the netlist without hold buffers passed"; exit 1; fi
	@grep "FAIL: no hold buffer" $(HOLD_DIR)/none.log || \
	  { tail -5 $(HOLD_DIR)/none.log; echo "$@: the failure is not the missing hold buffers"; exit 1; }
	@if python3 scripts/hold_buffers.py tests/cases/hold_unparsable.v > $(HOLD_DIR)/unparsable.log; then \
	  cat $(HOLD_DIR)/unparsable.log; echo "$@: the unparsable netlist passed"; exit 1; fi
	@grep "FAIL: tests/cases/hold_unparsable.v:47: cannot parse" $(HOLD_DIR)/unparsable.log || \
	  { tail -5 $(HOLD_DIR)/unparsable.log; echo "$@: the failure is not the unparsable line"; exit 1; }
	@echo "$@: both planted faults failed"
