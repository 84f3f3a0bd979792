# Bench with random register start values

RANDOM_INIT_DIR := build/random_init
RANDOM_INIT_TESTS := workload ptp errors lookup buffer_full spi resets retarget time_wrap mixed array corners
RANDOM_INIT_SPI_SEEDS := 2 3 4
RANDOM_INIT = tools/random_init.sh --threads 1 --module beguinet
RANDOM_INIT_FILES = $(SIM_RTL) $(SIM_MODELS) tb/bench_pkg.sv tb/rmii_phy.sv tb/spi_host.sv tb/beguinet_tb.sv

# At most this many runs at once, each on one thread (all at once by default;
# CI runs 4 at a time beside its other lanes)
RANDOM_INIT_JOBS ?= 64

# Run a list of test:seed pairs into a folder, RANDOM_INIT_JOBS at a time,
# and fail if any fails
define RANDOM_INIT_RUN
	@mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	@running=0; \
	for run in $(2); do \
	  test=$${run%:*}; seed=$${run#*:}; \
	  echo "$@: running $$test with start values of seed $$seed"; \
	  $(RANDOM_INIT) --seed $$seed beguinet_tb $(1)/files.f tb \
	    +test=$$test +period_ns=6.667 > $(1)/$${test}_$$seed.log 2>&1 & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(RANDOM_INIT_JOBS) ]; then wait; running=0; fi; \
	done; wait
	@failed=0; \
	for run in $(2); do \
	  test=$${run%:*}; seed=$${run#*:}; log=$(1)/$${test}_$$seed.log; \
	  if grep -q "^BENCH PASS" $$log; then echo "$@: $$test seed $$seed PASS"; continue; fi; \
	  failed=$$((failed + 1)); \
	  echo "$@: $$test seed $$seed FAIL, $$(grep -c ERROR $$log) errors, first ones:"; \
	  grep -m3 ERROR $$log || tail -5 $$log; \
	done; \
	echo "$@: $$failed of $(words $(2)) runs failed"; \
	test $$failed -eq 0
endef

.PHONY: random-init random-init-bad

# Run every test from a random start, and the spi test from three more
random-init:
	$(call RANDOM_INIT_RUN,$(RANDOM_INIT_DIR),$(foreach test,$(RANDOM_INIT_TESTS),$(test):1) \
	  $(foreach seed,$(RANDOM_INIT_SPI_SEEDS),spi:$(seed)),$(RANDOM_INIT_FILES))

# Show that the runs fail on a bench whose reset is low from time 0, which
# leaves the SPI_SCK registers at their start values in simulation
RANDOM_INIT_BAD_DIR := $(RANDOM_INIT_DIR)/bad

random-init-bad:
	@mkdir -p $(RANDOM_INIT_BAD_DIR)
	@patch -s -o - tb/beguinet_tb.sv tb/random_init_bad.patch > $(RANDOM_INIT_BAD_DIR)/beguinet_tb.sv
	@if $(MAKE) --no-print-directory random-init-bad-run > $(RANDOM_INIT_BAD_DIR)/run.log 2>&1; then \
	  cat $(RANDOM_INIT_BAD_DIR)/run.log; echo "random-init-bad: the runs passed on the bad bench"; exit 1; fi
	@grep -E "FAIL|runs failed" $(RANDOM_INIT_BAD_DIR)/run.log | head -5
	@echo "random-init-bad: the runs failed on a bench with its reset low from time 0"

random-init-bad-run:
	$(call RANDOM_INIT_RUN,$(RANDOM_INIT_BAD_DIR),spi:1 spi:2,$(SIM_RTL) $(SIM_MODELS) \
	  tb/bench_pkg.sv tb/rmii_phy.sv tb/spi_host.sv $(RANDOM_INIT_BAD_DIR)/beguinet_tb.sv)
