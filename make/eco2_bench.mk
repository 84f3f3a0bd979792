# ECO 2 bench against release 1.5

# Each target takes a patched copy of release 1.5, which has the three reset
# defects that ECO 2 repairs, applies the ECO 2 bench patch to the copy's
# bench and runs one bench test on it. It passes only when the run fails and
# each step of the defect under test fails on its own error: no error comes
# before the defect's first step, and the first error after each step's note
# is that step's.

ECO2_BENCH_BAD_DIR := build/eco2_bench_bad
ECO2_BENCH_PATCH := eco/eco2/bench.patch

# $(1) name, $(2) test
ECO2_BENCH_BAD_RUN = \
	dir=$(ECO2_BENCH_BAD_DIR)/$(1); rm -rf $$dir; \
	$(MAKE) --no-print-directory eco1-sources ECO1_DIR=$$dir > $(ECO2_BENCH_BAD_DIR)/$(1).sources.log 2>&1 || \
	  { cat $(ECO2_BENCH_BAD_DIR)/$(1).sources.log; exit 1; }; \
	grep "^eco1: applying" $(ECO2_BENCH_BAD_DIR)/$(1).sources.log; \
	patch -s -p1 -d $$dir < $(ECO2_BENCH_PATCH) || { echo "$(1): FAIL, $(ECO2_BENCH_PATCH) does not apply"; exit 1; }; \
	echo "$(1): applied $(ECO2_BENCH_PATCH)"; \
	printf '%s\n' $(call ECO1_BENCH_BAD_FILES,$(ECO2_BENCH_BAD_DIR)/$(1)) > $$dir/files.f; \
	echo "$(1): running $(2)"; \
	$(SIMULATE) beguinet_tb $$dir/files.f $$dir/tb +test=$(2) +period_ns=6.667 > $$dir/$(2).log 2>&1; \
	echo "$(1): simulator exit code $$?"

# $(1) name, $(2) test, $(3) note of the defect's first step
ECO2_BENCH_BAD_FAILED = \
	log=$(ECO2_BENCH_BAD_DIR)/$(1)/$(2).log; \
	grep -q "^BENCH FAIL" $$log || { tail -20 $$log; echo "$(1): FAIL, the run passed on release 1.5"; exit 1; }; \
	first=$$(grep -n -m1 "$(3)" $$log | cut -d: -f1); \
	test -n "$$first" || { echo "$(1): FAIL, the run never reached '$(3)'"; exit 1; }; \
	! head -n $$first $$log | grep -m3 ERROR || { echo "$(1): FAIL, the run failed before '$(3)'"; exit 1; }

# $(1) name, $(2) test, $(3) note of the step, $(4) pattern of the first error after it
ECO2_BENCH_BAD_JUDGE = \
	log=$(ECO2_BENCH_BAD_DIR)/$(1)/$(2).log; \
	step=$$(grep -n -m1 "$(3)" $$log | cut -d: -f1); \
	test -n "$$step" || { echo "$(1): FAIL, the run never reached '$(3)'"; exit 1; }; \
	first=$$(tail -n +$$step $$log | grep -m1 ERROR); \
	test -n "$$first" || { echo "$(1): FAIL, no error after '$(3)'"; exit 1; }; \
	echo "$$first" | grep -q "$(4)" || \
	  { echo "$$first"; echo "$(1): FAIL, the first error after '$(3)' is not the defect's"; exit 1; }; \
	echo "$$first"

.PHONY: eco2-bench-bad eco2-egress-hang-bad eco2-mid-byte-bad eco2-false-sync-bad eco2-sfd-match-bad

eco2-bench-bad: eco2-egress-hang-bad eco2-mid-byte-bad eco2-false-sync-bad eco2-sfd-match-bad
	@echo "eco2-bench-bad: PASS, the bench failed on the three defects of release 1.5 and on the planted fault of release 1.6"

# Egress that writes the rest of a cut frame into its restarted MAC: ports 2,
# 0 and 1 never send again when the release comes more than eight words
# before the frame's end, and port 3 sends the frame's tail as a frame of its
# own when the release comes 12 bytes before it
eco2-egress-hang-bad:
	@mkdir -p $(ECO2_BENCH_BAD_DIR)
	@$(call ECO2_BENCH_BAD_RUN,eco2-egress-hang-bad,resets)
	@$(call ECO2_BENCH_BAD_FAILED,eco2-egress-hang-bad,resets,resets: MAC 2 reset and released while egress 2)
	@$(call ECO2_BENCH_BAD_JUDGE,eco2-egress-hang-bad,resets,resets: MAC 2 reset and released while egress 2,resets: port 2 sent .* frames after the cut one)
	@$(call ECO2_BENCH_BAD_JUDGE,eco2-egress-hang-bad,resets,resets: MAC 3 reset and released while egress 3,port 3: unexpected frame of .* (good FCS))
	@$(call ECO2_BENCH_BAD_JUDGE,eco2-egress-hang-bad,resets,resets: MAC 0 reset and released while egress 0,resets: port 0 sent .* frames after the cut one)
	@$(call ECO2_BENCH_BAD_JUDGE,eco2-egress-hang-bad,resets,resets: MAC 1 reset and released while egress 1,resets: port 1 sent .* frames after the cut one)
	@echo "eco2-egress-hang-bad: PASS, the hung ports and the stale tail were found"

# Transmitter that ends a frame at once on a core datapath reset: a cut in
# the data leaves a partial byte, and a cut in the preamble sends no SFD
eco2-mid-byte-bad:
	@mkdir -p $(ECO2_BENCH_BAD_DIR)
	@$(call ECO2_BENCH_BAD_RUN,eco2-mid-byte-bad,corners)
	@$(call ECO2_BENCH_BAD_FAILED,eco2-mid-byte-bad,corners,corners: core datapath resets one REF_CLK cycle apart)
	@$(call ECO2_BENCH_BAD_JUDGE,eco2-mid-byte-bad,corners,corners: core datapath resets one REF_CLK cycle apart,port 1: frame .* bad preamble or partial byte)
	@$(call ECO2_BENCH_BAD_JUDGE,eco2-mid-byte-bad,corners,corners: core datapath reset in the preamble,corners: reset in the preamble: port 1 sent)
	@echo "eco2-mid-byte-bad: PASS, the partial byte and the missing SFD were found"

# Time-stamp unit whose CORE_CLK crossing ends follow the datapath reset: a
# false sync_out pulse between two multiples, a pulse under way started
# again, and a sync_in level held high taken for an edge
eco2-false-sync-bad:
	@mkdir -p $(ECO2_BENCH_BAD_DIR)
	@$(call ECO2_BENCH_BAD_RUN,eco2-false-sync-bad,ptp)
	@$(call ECO2_BENCH_BAD_FAILED,eco2-false-sync-bad,ptp,ptp: datapath reset 1.5 us after a sync_out pulse began)
	@$(call ECO2_BENCH_BAD_JUDGE,eco2-false-sync-bad,ptp,ptp: datapath reset 1.5 us after a sync_out pulse began,from a datapath reset between two multiples)
	@$(call ECO2_BENCH_BAD_JUDGE,eco2-false-sync-bad,ptp,ptp: datapath reset in the first sync_out pulse,ERROR sync_out pulse of)
	@$(call ECO2_BENCH_BAD_JUDGE,eco2-false-sync-bad,ptp,ptp: sync_in held high across a datapath reset,ptp: sync_in event with no edge)
	@echo "eco2-false-sync-bad: PASS, the false sync_out pulse and sync_in capture were found"

# A planted fault of release 1.6: egress clears its start and SFD counts
# while its MAC is up instead of while it is down, so that each SFD is taken
# for that of the latest start. The copy is release 1.6 with the fault patch
# on its RTL. The run must fail, with no error before the step of the PTP
# event frames behind a short frame, and the first error after it must be a
# correction on port 2.
ECO2_FAULT_PATCH := tests/eco2_sfd_match_bad.patch

eco2-sfd-match-bad:
	@mkdir -p $(ECO2_BENCH_BAD_DIR)
	@dir=$(ECO2_BENCH_BAD_DIR)/eco2-sfd-match-bad; rm -rf $$dir; \
	$(MAKE) --no-print-directory eco2-sources ECO2_DIR=$$dir > $(ECO2_BENCH_BAD_DIR)/eco2-sfd-match-bad.sources.log 2>&1 || \
	  { cat $(ECO2_BENCH_BAD_DIR)/eco2-sfd-match-bad.sources.log; exit 1; }; \
	grep "^eco2: applying" $(ECO2_BENCH_BAD_DIR)/eco2-sfd-match-bad.sources.log; \
	patch -s -p1 -d $$dir < $(ECO2_FAULT_PATCH) || { echo "eco2-sfd-match-bad: FAIL, $(ECO2_FAULT_PATCH) does not apply"; exit 1; }; \
	echo "eco2-sfd-match-bad: applied $(ECO2_FAULT_PATCH)"; \
	printf '%s\n' $(call ECO1_BENCH_BAD_FILES,$$dir) > $$dir/files.f; \
	echo "eco2-sfd-match-bad: running ptp"; \
	$(SIMULATE) beguinet_tb $$dir/files.f $$dir/tb +test=ptp +period_ns=6.667 > $$dir/ptp.log 2>&1; \
	echo "eco2-sfd-match-bad: simulator exit code $$?"
	@$(call ECO2_BENCH_BAD_FAILED,eco2-sfd-match-bad,ptp,ptp: PTP event frames started before the SFD of the short frame)
	@$(call ECO2_BENCH_BAD_JUDGE,eco2-sfd-match-bad,ptp,ptp: PTP event frames started before the SFD of the short frame,port 2: frame .* correction added)
	@echo "eco2-sfd-match-bad: PASS, the SFD taken for that of the latest start was found"
