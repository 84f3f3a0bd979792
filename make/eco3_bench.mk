# ECO 3 bench against release 1.6

ECO3_BENCH_BAD_DIR := build/eco3_bench_bad
ECO3_BENCH_PATCH := eco/eco3/bench.patch
ECO3_BENCH_BAD_NOTE := corners: frames with a partial byte 19 cut through from every port

.PHONY: eco3-bench-bad

# Receiver of release 1.6 that loads its byte 19 time only at the fourth dibit of byte 19: a
# frame of 19 bytes and one to three dibits keeps the time of the frame ahead of it, so it
# starts early or late, and the good frame behind it is as late. The copy is release 1.6 with
# the ECO 3 bench patch on its bench. The corners run must fail, with no error before the
# step of those frames, and the first error after it must be a start of one of them. The
# verdict is checked here before the ECO 2 judges run, because their message for a run that
# passed names release 1.5.
#
# Point the ECO 2 judges, which read their logs below ECO2_BENCH_BAD_DIR, at this folder
eco3-bench-bad: ECO2_BENCH_BAD_DIR := $(ECO3_BENCH_BAD_DIR)
eco3-bench-bad:
	@mkdir -p $(ECO3_BENCH_BAD_DIR)
	@dir=$(ECO3_BENCH_BAD_DIR)/eco3-bench-bad; rm -rf $$dir; \
	$(MAKE) --no-print-directory eco2-sources ECO2_DIR=$$dir > $(ECO3_BENCH_BAD_DIR)/eco3-bench-bad.sources.log 2>&1 || \
	  { cat $(ECO3_BENCH_BAD_DIR)/eco3-bench-bad.sources.log; exit 1; }; \
	grep "^eco2: applying" $(ECO3_BENCH_BAD_DIR)/eco3-bench-bad.sources.log; \
	patch -s -p1 -d $$dir < $(ECO3_BENCH_PATCH) || { echo "eco3-bench-bad: FAIL, $(ECO3_BENCH_PATCH) does not apply"; exit 1; }; \
	echo "eco3-bench-bad: applied $(ECO3_BENCH_PATCH)"; \
	printf '%s\n' $(call ECO1_BENCH_BAD_FILES,$$dir) > $$dir/files.f; \
	echo "eco3-bench-bad: running corners"; \
	$(SIMULATE) beguinet_tb $$dir/files.f $$dir/tb +test=corners +period_ns=6.667 > $$dir/corners.log 2>&1; \
	echo "eco3-bench-bad: simulator exit code $$?"
	@grep -q "^BENCH FAIL" $(ECO3_BENCH_BAD_DIR)/eco3-bench-bad/corners.log || \
	  { tail -20 $(ECO3_BENCH_BAD_DIR)/eco3-bench-bad/corners.log; echo "eco3-bench-bad: FAIL, the run passed on release 1.6"; exit 1; }
	@$(call ECO2_BENCH_BAD_FAILED,eco3-bench-bad,corners,$(ECO3_BENCH_BAD_NOTE))
	@$(call ECO2_BENCH_BAD_JUDGE,eco3-bench-bad,corners,$(ECO3_BENCH_BAD_NOTE),corners: port .* started .* REF_CLK edges after its .*expected 12)
	@echo "eco3-bench-bad: PASS, the frames with a partial byte 19 and those behind them started off their time"
