# Bench with random register start values

RANDOM_INIT_DIR := build/random_init
RANDOM_INIT_SEEDS := 1 2 3 4
RANDOM_INIT_TEST := spi
RANDOM_INIT = tools/random_init.sh --threads 1 --module beguinet

.PHONY: spi-random-init

# Run the spi test once for each seed, all seeds at once, and fail if any seed fails.
# The target fails on the current bench, so it is kept out of ci. The resets of
# the SPI_SCK registers are low from time 0 and never fall, and SPI_SCK is idle
# in reset, so in simulation those registers keep their start values until the
# first transfer.
spi-random-init:
	@mkdir -p $(RANDOM_INIT_DIR)
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) tb/bench_pkg.sv tb/rmii_phy.sv tb/spi_host.sv tb/beguinet_tb.sv \
	  > $(RANDOM_INIT_DIR)/files.f
	@for seed in $(RANDOM_INIT_SEEDS); do \
	  echo "spi-random-init: running $(RANDOM_INIT_TEST) with start values of seed $$seed"; \
	  $(RANDOM_INIT) --seed $$seed beguinet_tb $(RANDOM_INIT_DIR)/files.f tb \
	    +test=$(RANDOM_INIT_TEST) +period_ns=6.667 > $(RANDOM_INIT_DIR)/$(RANDOM_INIT_TEST)_$$seed.log 2>&1 & \
	done; wait
	@failed=0; \
	for seed in $(RANDOM_INIT_SEEDS); do \
	  log=$(RANDOM_INIT_DIR)/$(RANDOM_INIT_TEST)_$$seed.log; \
	  if grep -q "^BENCH PASS" $$log; then echo "spi-random-init: seed $$seed PASS"; continue; fi; \
	  failed=$$((failed + 1)); \
	  echo "spi-random-init: seed $$seed FAIL, $$(grep -c ERROR $$log) errors, first ones:"; \
	  grep -m3 ERROR $$log || tail -5 $$log; \
	done; \
	echo "spi-random-init: $$failed of $(words $(RANDOM_INIT_SEEDS)) seeds failed"; \
	test $$failed -eq 0
