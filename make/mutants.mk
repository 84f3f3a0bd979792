# Bench checks against planted faults

MUTANTS_BAD_DIR := build/mutants/bad
MUTANTS_COMMA := ,

# Run one bench test on a copy of the RTL with one file patched.
# $(1) name, $(2) patched RTL file, $(3) patch, $(4) test
MUTANTS_BAD_RUN = \
	mkdir -p $(MUTANTS_BAD_DIR)/$(1); \
	patch -s -o - $(2) $(3) > $(MUTANTS_BAD_DIR)/$(1)/$(notdir $(2)) || exit 1; \
	printf '%s\n' $(filter-out $(2),$(SIM_RTL)) $(MUTANTS_BAD_DIR)/$(1)/$(notdir $(2)) $(SIM_MODELS) \
	  tb/bench_pkg.sv tb/rmii_phy.sv tb/spi_host.sv tb/beguinet_tb.sv > $(MUTANTS_BAD_DIR)/$(1)/files.f; \
	echo "$(1): running $(4) on $(2) with $(3)"; \
	$(SIMULATE) beguinet_tb $(MUTANTS_BAD_DIR)/$(1)/files.f tb +test=$(4) +period_ns=6.667 \
	  > $(MUTANTS_BAD_DIR)/$(1)/$(4).log 2>&1; \
	echo "$(1): simulator exit code $$?"

# Pass only when the run fails, and its first error comes after the note of
# the step under test and names what that step checks.
# $(1) name, $(2) test, $(3) note of the step, $(4) pattern of the first error
MUTANTS_BAD_JUDGE = \
	log=$(MUTANTS_BAD_DIR)/$(1)/$(2).log; \
	grep -q "^BENCH FAIL" $$log || { tail -20 $$log; echo "$(1): FAIL, the run passed with the fault"; exit 1; }; \
	step=$$(grep -n -m1 "$(3)" $$log | cut -d: -f1); \
	first=$$(grep -n -m1 "ERROR" $$log | cut -d: -f1); \
	test -n "$$step" || { echo "$(1): FAIL, the run never reached '$(3)'"; exit 1; }; \
	test -n "$$first" -a "$$first" -gt "$$step" || \
	  { grep -m3 ERROR $$log; echo "$(1): FAIL, the run failed before '$(3)'"; exit 1; }; \
	sed -n "$${first}p" $$log | grep -q "$(4)" || \
	  { sed -n "$${first}p" $$log; echo "$(1): FAIL, the first error is not the planted one"; exit 1; }; \
	grep -m3 ERROR $$log

.PHONY: capture-edge-bad reader-turns-bad

# Invert the test clock of the REF_CLK domains: a sync_in pulse across a
# falling CORE_CLK edge is then captured in test mode
capture-edge-bad:
	@$(call MUTANTS_BAD_RUN,capture-edge-bad,rtl/beguinet.sv,tb/capture_edge_bad.patch,corners)
	@$(call MUTANTS_BAD_JUDGE,capture-edge-bad,corners,corners: sync_in in capture mode,register 0003 reads 00000001$(MUTANTS_COMMA) expected 00000000)
	@echo "capture-edge-bad: PASS, the capture on the falling edge was found"

# Start the reader search of the frame buffer of port 0 two places late: the
# discarding readers then starve the cut-through frame of port 3
reader-turns-bad:
	@$(call MUTANTS_BAD_RUN,reader-turns-bad,rtl/frame_buffer.sv,tb/reader_turns_bad.patch,resets)
	@$(call MUTANTS_BAD_JUDGE,reader-turns-bad,resets,resets: MACs 1 and 2 discard,register 005d reads 00000001$(MUTANTS_COMMA) expected)
	@echo "reader-turns-bad: PASS, the starved cut-through frame was found"
