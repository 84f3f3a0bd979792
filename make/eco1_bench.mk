# ECO 1 bench against planted faults

# Each fault takes a patched copy of the sources with every patch of eco/,
# applies its own patch to the copy's RTL and runs one bench test on it. It
# passes only when the run fails, after the note of the step under test, on
# the error that the step checks.

ECO1_BENCH_BAD_DIR := build/eco1_bench_bad
ECO1_BENCH_COMMA := ,

# $(1) folder of the copy: its RTL for simulation, the droop monitor's model instead of its RTL
ECO1_BENCH_BAD_FILES = $(addprefix $(1)/,$(filter-out rtl/droop_monitor.sv,$(RTL))) $(SIM_MODELS) \
	$(1)/tb/bench_pkg.sv $(1)/tb/rmii_phy.sv $(1)/tb/spi_host.sv $(1)/tb/beguinet_tb.sv

# $(1) name, $(2) fault patch, $(3) test
ECO1_BENCH_BAD_RUN = \
	dir=$(ECO1_BENCH_BAD_DIR)/$(1); rm -rf $$dir; \
	$(MAKE) --no-print-directory eco1-sources ECO1_DIR=$$dir > $(ECO1_BENCH_BAD_DIR)/$(1).sources.log 2>&1 || \
	  { cat $(ECO1_BENCH_BAD_DIR)/$(1).sources.log; exit 1; }; \
	grep "^eco1: applying" $(ECO1_BENCH_BAD_DIR)/$(1).sources.log; \
	patch -s -p1 -d $$dir < $(2) || { echo "$(1): FAIL, $(2) does not apply"; exit 1; }; \
	echo "$(1): applied $(2)"; \
	printf '%s\n' $(call ECO1_BENCH_BAD_FILES,$(ECO1_BENCH_BAD_DIR)/$(1)) > $$dir/files.f; \
	echo "$(1): running $(3)"; \
	$(SIMULATE) beguinet_tb $$dir/files.f $$dir/tb +test=$(3) +period_ns=6.667 > $$dir/$(3).log 2>&1; \
	echo "$(1): simulator exit code $$?"

# $(1) name, $(2) test, $(3) note of the step, $(4) pattern of the first error
ECO1_BENCH_BAD_JUDGE = \
	log=$(ECO1_BENCH_BAD_DIR)/$(1)/$(2).log; \
	grep -q "^BENCH FAIL" $$log || { tail -20 $$log; echo "$(1): FAIL, the run passed with the fault"; exit 1; }; \
	step=$$(grep -n -m1 "$(3)" $$log | cut -d: -f1); \
	first=$$(grep -n -m1 "ERROR" $$log | cut -d: -f1); \
	test -n "$$step" || { echo "$(1): FAIL, the run never reached '$(3)'"; exit 1; }; \
	test -n "$$first" -a "$$first" -gt "$$step" || \
	  { grep -m3 ERROR $$log; echo "$(1): FAIL, the run failed before '$(3)'"; exit 1; }; \
	sed -n "$${first}p" $$log | grep -q "$(4)" || \
	  { sed -n "$${first}p" $$log; echo "$(1): FAIL, the first error is not the planted one"; exit 1; }; \
	grep -m3 ERROR $$log

.PHONY: eco1-bench-bad eco1-rx-bad-bad eco1-same-cycle-bad

eco1-bench-bad: eco1-rx-bad-bad eco1-same-cycle-bad
	@echo "eco1-bench-bad: PASS, the bench failed on both planted faults"

# Bit 5 set by RX_DROP instead of RX_BAD: the case of the errors run has both
# kinds of frame, so it still shows bit 5, and the first error must be the
# first bad frame that counts only in RX_BAD, on port 0
eco1-rx-bad-bad:
	@mkdir -p $(ECO1_BENCH_BAD_DIR)
	@$(call ECO1_BENCH_BAD_RUN,eco1-rx-bad-bad,tests/eco1_rx_bad_bad.patch,errors)
	@$(call ECO1_BENCH_BAD_JUDGE,eco1-rx-bad-bad,errors,errors: IRQ_STATUS bit 5 from a bad frame on each port,register 0003 reads 00000000$(ECO1_BENCH_COMMA) expected 00000020)
	@echo "eco1-rx-bad-bad: PASS, bit 5 set by RX_DROP instead of RX_BAD was found"

# A write of 1 to IRQ_STATUS that wins over an event in the same core cycle:
# the first error must be the lost RX_BAD event of the sweep of the clear
# across the event
eco1-same-cycle-bad:
	@mkdir -p $(ECO1_BENCH_BAD_DIR)
	@$(call ECO1_BENCH_BAD_RUN,eco1-same-cycle-bad,tests/eco1_same_cycle_bad.patch,errors)
	@$(call ECO1_BENCH_BAD_JUDGE,eco1-same-cycle-bad,errors,errors: a write of 1 to bit 5 in the core cycle,errors: RX_BAD event lost)
	@echo "eco1-same-cycle-bad: PASS, the event lost to a clear in its cycle was found"
