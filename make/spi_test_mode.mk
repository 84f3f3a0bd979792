# SPI write in test mode

SPI_TEST_MODE_DIR := build/spi_test_mode
SPI_TEST_MODE_BAD_DIR := $(SPI_TEST_MODE_DIR)/bad
SPI_TEST_MODE_BENCH := tests/spi_test_mode_tb.sv

# Run the bench on a file list into a folder.
# $(1) folder, $(2) RTL files
SPI_TEST_MODE_RUN = \
	mkdir -p $(1); \
	printf '%s\n' $(2) $(SIM_MODELS) $(SPI_TEST_MODE_BENCH) > $(1)/files.f; \
	echo "$@: running spi_test_mode_tb"; \
	$(SIMULATE) spi_test_mode_tb $(1)/files.f > $(1)/run.log 2>&1; \
	echo "$@: simulator exit code $$?"; \
	grep -E "^(spi test mode:|ERROR|SPI TEST MODE)" $(1)/run.log

.PHONY: spi-test-mode spi-test-mode-bad

# Write TIME_SET_NS_LO in capture mode and read it back after test mode
spi-test-mode:
	@$(call SPI_TEST_MODE_RUN,$(SPI_TEST_MODE_DIR),$(SIM_RTL))
	@grep -q "^SPI TEST MODE PASS" $(SPI_TEST_MODE_DIR)/run.log || \
	  { tail -20 $(SPI_TEST_MODE_DIR)/run.log; echo "spi-test-mode: FAIL"; exit 1; }
	@echo "spi-test-mode: PASS"

# Stick the test clock of SPI_SCK at 0. The write in test mode is then lost,
# and the first error must be the read back of TIME_SET_NS_LO.
spi-test-mode-bad:
	@mkdir -p $(SPI_TEST_MODE_BAD_DIR)
	@patch -s -o - rtl/beguinet.sv tests/spi_test_clock_bad.patch > $(SPI_TEST_MODE_BAD_DIR)/beguinet.sv
	@$(call SPI_TEST_MODE_RUN,$(SPI_TEST_MODE_BAD_DIR),$(filter-out rtl/beguinet.sv,$(SIM_RTL)) \
	  $(SPI_TEST_MODE_BAD_DIR)/beguinet.sv)
	@log=$(SPI_TEST_MODE_BAD_DIR)/run.log; \
	grep -q "^SPI TEST MODE FAIL" $$log || \
	  { tail -20 $$log; echo "spi-test-mode-bad: FAIL, the bench passed with the fault"; exit 1; }; \
	step=$$(grep -n -m1 "^spi test mode: reading TIME_SET_NS_LO" $$log | cut -d: -f1); \
	first=$$(grep -n -m1 "^ERROR" $$log | cut -d: -f1); \
	test -n "$$step" || { echo "spi-test-mode-bad: FAIL, the bench never read TIME_SET_NS_LO"; exit 1; }; \
	test "$$first" -gt "$$step" || \
	  { echo "spi-test-mode-bad: FAIL, the bench failed before the read back"; exit 1; }; \
	sed -n "$${first}p" $$log | grep -q "^ERROR register TIME_SET_NS_LO (0013) reads 00000000, expected" || \
	  { echo "spi-test-mode-bad: FAIL, the first error is not the read back of TIME_SET_NS_LO"; exit 1; }
	@echo "spi-test-mode-bad: PASS, the lost write in test mode was found"
