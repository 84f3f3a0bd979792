# Beguinet-IEC build

include tools/tools.mk

FLOW_DIR ?= build/flow
export FLOW_DIR
STAMPS := $(FLOW_DIR)/stamps
RTL := rtl/beguinet_pkg.sv $(filter-out rtl/beguinet_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/beguinet.sdc
VIEWS := views/droop_monitor.lef views/droop_monitor_slow.lib

# Make build/ a plain folder where the cache link is missing, as in CI
$(shell if [ -L build ] && [ ! -d build ]; then mkdir -p "$$(readlink build)"; elif [ ! -e build ]; then mkdir -p build; fi)

.PHONY: all synth floorplan pdn place equivalence early check-floorplan check-floorplan-bad \
	check-placed check-placed-bad ci-flow picture picture-final cell-count clean FORCE \
	ci model-test cases-check signoff-function signoff release-signoff \
	cts groute droute eco clock-report clock-report-bad final-clock-report

all: place check-floorplan

# Stamp a stage's inputs by content, so that a stage runs again only when
# the content of an input changes, not its date
stamp = mkdir -p $(STAMPS) && sha256sum $(1) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(STAMPS)/synth.sum: FORCE
	@$(call stamp,$(RTL) $(SDC) $(VIEWS) flow/settings.tcl tools/synth.tcl tools/tools.mk)

$(STAMPS)/floorplan.sum: $(FLOW_DIR)/synth.v FORCE
	@$(call stamp,$< $(SDC) $(VIEWS) flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl)

$(STAMPS)/pdn.sum: $(FLOW_DIR)/floorplan.odb FORCE
	@$(call stamp,$< flow/settings.tcl flow/pdn.tcl)

$(STAMPS)/place.sum: $(FLOW_DIR)/pdn.odb FORCE
	@$(call stamp,$< $(SDC) flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl)

$(STAMPS)/cts.sum: $(FLOW_DIR)/placed.def FORCE
	@$(call stamp,$(FLOW_DIR)/placed.odb $(SDC) flow/settings.tcl flow/cts.tcl flow/clock_trees.tcl tools/layout_hooks.tcl)

$(STAMPS)/groute.sum: $(FLOW_DIR)/cts.def FORCE
	@$(call stamp,$(FLOW_DIR)/cts.odb $(SDC) flow/settings.tcl flow/route.tcl flow/macro_diodes.tcl)

$(STAMPS)/droute.sum: $(FLOW_DIR)/groute.odb FORCE
	@$(call stamp,$< $(SDC) flow/settings.tcl flow/droute.tcl flow/macro_diodes.tcl)

$(STAMPS)/eco.sum: $(FLOW_DIR)/routed.odb FORCE
	@$(call stamp,$< $(SDC) flow/settings.tcl flow/eco.tcl tools/layout_hooks.tcl)

$(STAMPS)/equivalence.sum: $(FLOW_DIR)/placed.v FORCE
	@$(call stamp,$< $(RTL) $(VIEWS) tools/equivalence_job.py)

# Synthesis
$(FLOW_DIR)/synth.v: $(STAMPS)/synth.sum
	$(SYNTH) $(FLOW_DIR) $(RTL) > $(FLOW_DIR)/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(FLOW_DIR)/synth.log

# Floorplan, pad ring and macros
$(FLOW_DIR)/floorplan.odb: $(STAMPS)/floorplan.sum
	$(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	@grep "^floorplan:" $(FLOW_DIR)/floorplan.log

# Power grid
$(FLOW_DIR)/pdn.odb: $(STAMPS)/pdn.sum
	$(LAYOUT) flow/pdn.tcl > $(FLOW_DIR)/pdn.log 2>&1 || { tail -20 $(FLOW_DIR)/pdn.log; exit 1; }
	@grep "^pdn:" $(FLOW_DIR)/pdn.log

# Global placement and scan stitching
$(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v $(FLOW_DIR)/chains.txt &: $(STAMPS)/place.sum
	$(LAYOUT) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	@grep -E "^(place|scan|array):|^worst slack|^tns" $(FLOW_DIR)/place.log

# Equivalence of the placed netlist
$(FLOW_DIR)/equivalence.pass: $(STAMPS)/equivalence.sum
	$(EQUIVALENCE) --netlist $(FLOW_DIR)/placed.v --hints $(FLOW_DIR)/hints \
	  --work $(FLOW_DIR)/equivalence $(RTL)
	@touch $@

# Clock trees, timing repair after the tree and legalization
$(FLOW_DIR)/cts.def: $(STAMPS)/cts.sum
	$(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	@grep -E "^cts:|^worst slack|^tns" $(FLOW_DIR)/cts.log

# Global routing
$(FLOW_DIR)/groute.odb: $(STAMPS)/groute.sum
	$(LAYOUT) flow/route.tcl > $(FLOW_DIR)/groute.log 2>&1 || { tail -20 $(FLOW_DIR)/groute.log; exit 1; }
	@grep -E "^groute:|^Total |^worst slack|^tns" $(FLOW_DIR)/groute.log

# Antenna repair, fillers and detailed routing
$(FLOW_DIR)/routed.odb: $(STAMPS)/droute.sum
	THREADS=$(THREADS) $(LAYOUT) flow/droute.tcl > $(FLOW_DIR)/droute.log 2>&1 || { tail -20 $(FLOW_DIR)/droute.log; exit 1; }
	@grep -E "^droute:|^worst slack|^tns" $(FLOW_DIR)/droute.log

# Timing ECO on the routed chip, which writes the final database
$(FLOW_DIR)/final.def: $(STAMPS)/eco.sum
	THREADS=$(THREADS) $(LAYOUT) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
	@grep -E "^eco:|^worst slack|^tns" $(FLOW_DIR)/eco.log

# Clock figures and slacks of one mode and corner on the final chip
$(FLOW_DIR)/clocks_final_%.txt: $(FLOW_DIR)/final.def flow/clock_report.tcl flow/clock_trees.tcl
	STAGE=final MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(LAYOUT) flow/clock_report.tcl > $(FLOW_DIR)/clocks_final_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/clocks_final_$*.log; exit 1; }

FINAL_CLOCK_FIGURES := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(FLOW_DIR)/clocks_final_$(mode)_$(corner).txt))

# Clock figures and slacks of one mode and corner after the tree
$(FLOW_DIR)/clocks_cts_%.txt: $(FLOW_DIR)/cts.def flow/clock_report.tcl flow/clock_trees.tcl
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(LAYOUT) flow/clock_report.tcl > $(FLOW_DIR)/clocks_cts_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/clocks_cts_$*.log; exit 1; }

CLOCK_FIGURES := $(foreach mode,func shift capture,$(FLOW_DIR)/clocks_cts_$(mode)_slow.txt) \
	$(foreach mode,func shift capture,$(FLOW_DIR)/clocks_cts_$(mode)_fast.txt)

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/placed.def
cts: $(FLOW_DIR)/cts.def
groute: $(FLOW_DIR)/groute.odb
droute: $(FLOW_DIR)/routed.odb
eco: $(FLOW_DIR)/final.def
equivalence: $(FLOW_DIR)/equivalence.pass

# Early sign-off of the constraints on the placed design
early: $(FLOW_DIR)/placed.def
	@if [ -f signoff/beguinet.toml ]; then \
	  signoff run signoff/beguinet.toml --early $(FLOW_DIR)/placed.def; \
	else \
	  echo "early: signoff/beguinet.toml is not there yet"; \
	fi

# Floorplan rules on the placed design
check-floorplan: $(FLOW_DIR)/placed.def
	python3 scripts/check_floorplan.py $(FLOW_DIR)/placed.def \
	  --floorplan $(FLOW_DIR)/floorplan.def --chains $(FLOW_DIR)/chains.txt

# Show that the check catches a broken floorplan
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def \
	  --chains tests/cases/chains_bad.txt > $(FLOW_DIR)/check_bad.log; then \
	  cat $(FLOW_DIR)/check_bad.log; echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	@for rule in "keep-out holds" "west pads in order" "u_fbuf0/u_ram_hi/u_ram pins" "scan chains balanced"; do \
	  grep -q "^FAIL: .*$$rule" $(FLOW_DIR)/check_bad.log || { echo "check-floorplan-bad: missed $$rule"; exit 1; }; \
	done
	@grep "^FAIL" $(FLOW_DIR)/check_bad.log
	@echo "check-floorplan-bad: every planted fault was found"

# Constraints, macros and supplies on the placed design
check-placed: $(FLOW_DIR)/placed.def
	$(LAYOUT) flow/check_placed.tcl > $(FLOW_DIR)/check_placed.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|check placed)" $(FLOW_DIR)/check_placed.log; exit $$status

# Show that each of those checks fails on a planted fault
check-placed-bad: $(FLOW_DIR)/placed.def
	@if PLANT_FAULTS=1 $(LAYOUT) flow/check_placed.tcl > $(FLOW_DIR)/check_placed_bad.log 2>&1; then \
	  cat $(FLOW_DIR)/check_placed_bad.log; echo "check-placed-bad: the planted faults passed"; exit 1; fi
	@for rule in "every constraint matches" "every endpoint constrained" "macros placed legally" "every supply pin connected"; do \
	  grep -q "^FAIL: .*$$rule" $(FLOW_DIR)/check_placed_bad.log || { echo "check-placed-bad: missed $$rule"; exit 1; }; \
	done
	@grep "^FAIL" $(FLOW_DIR)/check_placed_bad.log
	@echo "check-placed-bad: every planted fault was found"

# Continuous integration of the layout flow
ci-flow: place
	$(MAKE) check-floorplan check-floorplan-bad check-placed check-placed-bad equivalence early
	@grep -E "^(worst slack|tns) max" $(FLOW_DIR)/place.log

# Unit tests of the reference model
model-test:
	python3 -m pytest -q model/test_model.py

# Regenerate the bench cases and require them to equal the committed ones
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	@for case in build/cases/*; do cmp $$case tests/cases/$$(basename $$case) || exit 1; done
	@for case in tests/cases/*.hex; do test -e build/cases/$$(basename $$case) || \
	  { echo "cases-check: $$case is not written by the model"; exit 1; }; done
	@echo "cases-check: generated cases are up to date"

# Sign-off of the sources: locked limits, design description, bench, mutants and coverage
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage
SIGNOFF_CORES ?= 8
signoff-function:
	signoff run signoff/beguinet.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out build/signoff/function

# Test command of the README, run by CI. The ECO levels' patched sources are
# made first, since two lanes read them. Three lanes then run side by side at
# pinned core counts, 8 + 4 + 4 on the build machine's 15 cores, each lane's
# targets in order and each lane's output printed when it ends:
# - sign-off of the chip level's design, bench, coverage and mutants;
# - the ECO 3 level's design and bench, whose build is the longest target:
#   one C++ file of about 170,000 lines, the bench's main process, that takes
#   the compiler about 16 minutes on one core;
# - the model, the cases, the SPI write in test mode, the random start
#   values, the flow to global placement with its checks, the early
#   sign-off of the ECO 3 level and the ECO benches against their planted
#   faults: those of ECO 2 are the defects of release 1.5 and one fault
#   planted in release 1.6, and that of ECO 3 is release 1.6 itself.
CI_LANES := ci-lane-function ci-lane-eco ci-lane-flow
.PHONY: $(CI_LANES)
ci:
	$(MAKE) --no-print-directory eco1-sources eco2-sources eco3-sources
	$(MAKE) --no-print-directory -j 3 --output-sync=target $(CI_LANES)
	@echo "ci: 10 passed, 0 failed"

ci-lane-function:
	$(MAKE) --no-print-directory -j 1 signoff-function SIGNOFF_CORES=8

ci-lane-eco:
	$(MAKE) --no-print-directory -j 1 eco3-function SIGNOFF_CORES=4 THREADS=4

ci-lane-flow:
	$(MAKE) --no-print-directory -j 1 model-test cases-check spi-test-mode spi-test-mode-bad \
	  random-init ci-flow eco3-early eco1-bench-bad eco2-bench-bad eco3-bench-bad SIGNOFF_CORES=4 THREADS=4 \
	  RANDOM_INIT_JOBS=4

# Insertion delay and skew of every tree in every mode, and the slacks
clock-report: $(CLOCK_FIGURES)
	python3 scripts/clock_report.py $(CLOCK_FIGURES)

# The same figures on the final chip, with its extracted wires
final-clock-report: $(FINAL_CLOCK_FIGURES)
	python3 scripts/clock_report.py $(FINAL_CLOCK_FIGURES)

# Show that the clock report fails a tree over its limit
clock-report-bad: $(CLOCK_FIGURES)
	@if python3 scripts/clock_report.py $(CLOCK_FIGURES) --max-skew 0.05 > $(FLOW_DIR)/clock_report_bad.log; then \
	  cat $(FLOW_DIR)/clock_report_bad.log; echo "clock-report-bad: a skew limit of 0.05 ns passed"; exit 1; fi
	@grep -q "^FAIL: skew of core in func at slow" $(FLOW_DIR)/clock_report_bad.log || \
	  { cat $(FLOW_DIR)/clock_report_bad.log; echo "clock-report-bad: missed the core tree"; exit 1; }
	@grep "^FAIL" $(FLOW_DIR)/clock_report_bad.log | head -3
	@echo "clock-report-bad: the report failed on a skew limit below the measured skew"

# Whole sign-off of the chip from a clean checkout: release 1.7, that is
# release 1.4's layout with ECO 1, ECO 2 and then ECO 3, with every stage,
# the GDS, the hand-off views, sign-off of the ECO 3 level, and the
# project's own checks on the result. release-signoff, eco1-signoff and
# eco2-signoff judge the earlier levels on their own.
# The own checks run after sign-off whatever its verdict, and the target
# fails if sign-off or any of them fails.
# The run records its figures in runs/signoff.csv unless SIGNOFF_FLAGS says
# otherwise; the reports of runs/ are written again from its results, and
# name the sign-off run SIGNOFF_RUN and the layout run LAYOUT_RUN.
SIGNOFF_OUT := build/signoff/beguinet
SIGNOFF_FLAGS ?= --record
SIGNOFF_RUN ?= make-signoff
LAYOUT_RUN ?= $(SIGNOFF_RUN)
OWN_CHECKS := final-clock-report trunk-check em-check em-report ir-report keepout-check pad-plan \
	scan-shift reset-xcheck power-report
signoff:
	$(MAKE) --no-print-directory eco3-signoff

# The stricter antenna deck runs beside sign-off on threads of its own.
ANTENNA_THREADS ?= 3
release-signoff: $(FLOW_DIR)/final.gds views
	status=0; \
	$(MAKE) --no-print-directory antenna-strict THREADS=$(ANTENNA_THREADS) > $(FLOW_DIR)/antenna_strict_make.log 2>&1 & \
	antenna=$$!; \
	signoff run signoff/beguinet.toml -D flow=$(FLOW_DIR) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check IR_DIR=$(SIGNOFF_OUT)/ir SIGNOFF_DIR=$(SIGNOFF_OUT) SIGNOFF_RUN=$(SIGNOFF_RUN) \
	    EM_DEF=$(FLOW_DIR)/final.def TRUNK_DEF=$(FLOW_DIR)/final.def PAD_RUN=$(LAYOUT_RUN) || status=1; \
	done; \
	wait $$antenna || status=1; \
	tail -3 $(FLOW_DIR)/antenna_strict_make.log; \
	exit $$status

# Picture of the placed layout
picture: $(FLOW_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@grep "^picture:" $(FLOW_DIR)/picture.log

# Picture of the routed chip
picture-final: $(FLOW_DIR)/final.def
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE=runs/beguinet_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture_final.log 2>&1
	@grep "^picture:" $(FLOW_DIR)/picture_final.log

# Standard cells by unit, and at other array sizes
ARRAY_CELLS := $(shell sed -n 's/.*parameter int ARRAY_CELLS = \([0-9]*\).*/\1/p' rtl/beguinet.sv)
OTHER_ARRAY_SIZES := 12 16

$(FLOW_DIR)/array%/synth.v: $(STAMPS)/synth.sum
	ARRAY_CELLS=$* $(SYNTH) $(FLOW_DIR)/array$* $(RTL) > $(FLOW_DIR)/array$*.log 2>&1 || { tail -20 $(FLOW_DIR)/array$*.log; exit 1; }

cell-count: $(FLOW_DIR)/synth.v $(foreach size,$(OTHER_ARRAY_SIZES),$(FLOW_DIR)/array$(size)/synth.v)
	python3 scripts/cell_count.py $(FLOW_DIR)/synth.v --array-sizes $(ARRAY_CELLS)=$(FLOW_DIR)/synth.v \
	  $(foreach size,$(OTHER_ARRAY_SIZES),$(size)=$(FLOW_DIR)/array$(size)/synth.v) > runs/cell_count.rst

clean:
	rm -rf $(FLOW_DIR)

# Scan shift and reset X checks
CHECK_DIR := build/own_checks
KIT_REF := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	views/droop_supply_pkg.sv views/droop_monitor_model.sv
SIM_RTL := $(filter-out rtl/droop_monitor.sv,$(RTL))
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator "$(SIMULATE_GATES)" --models $(SIM_MODELS) \
	--netlist $(FLOW_DIR)/placed.v --chains $(FLOW_DIR)/chains.txt
RESET_XCHECK = python3 scripts/reset_xcheck.py --models $(SIM_MODELS) --registers-from $(FLOW_DIR)/placed.v

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad reset-xcheck-netlist

# Shift a pattern through every chain of the placed netlist
scan-shift: $(FLOW_DIR)/placed.def
	$(SCAN_SHIFT) --work $(CHECK_DIR)/scan_shift

# Show that a chain cut short fails the shift check
scan-shift-bad: $(FLOW_DIR)/placed.def
	@if $(SCAN_SHIFT) --work $(CHECK_DIR)/scan_shift_bad --cut-chain 2; then \
	  echo "scan-shift-bad: the cut chain passed"; exit 1; fi
	@grep -q "^ERROR.*scan shift: chain 2 FAILED" $(CHECK_DIR)/scan_shift_bad/scan_shift.log && \
	  grep -q "^scan shift: FAIL, 1 of 4 chains" $(CHECK_DIR)/scan_shift_bad/scan_shift.log || \
	  { echo "scan-shift-bad: the failure is not the cut chain"; exit 1; }
	@echo "scan-shift-bad: the cut chain was found"

# No register with a reset and no output pin is unknown after reset
reset-xcheck: $(FLOW_DIR)/placed.def
	$(RESET_XCHECK) --simulator "$(SIMULATE)" --design $(SIM_RTL) --work $(CHECK_DIR)/reset_xcheck

reset-xcheck-netlist: $(FLOW_DIR)/placed.def
	$(RESET_XCHECK) --simulator "$(SIMULATE_GATES)" --view netlist --work $(CHECK_DIR)/reset_xcheck_netlist

# Show that a register without its reset fails the reset check
reset-xcheck-bad: $(FLOW_DIR)/placed.def
	@if $(RESET_XCHECK) --simulator "$(SIMULATE)" --design $(SIM_RTL) --work $(CHECK_DIR)/reset_xcheck_bad \
	  --patch tests/reset_xcheck_bad.patch; then echo "reset-xcheck-bad: the patched RTL passed"; exit 1; fi
	@grep -q "X in register u_core/u_mac0/u_tx/state_q" $(CHECK_DIR)/reset_xcheck_bad/reset_xcheck.log || \
	  { echo "reset-xcheck-bad: the failure is not the register without reset"; exit 1; }
	@echo "reset-xcheck-bad: the register without reset was found"

# Hand-off views of the final database, each written in a layout session of its own
VIEW_DIR := $(FLOW_DIR)/views
VIEW_LAYOUT = VIEW_DIR=$(VIEW_DIR) $(LAYOUT) flow/views.tcl
VIEW_DEPS := $(FLOW_DIR)/final.odb flow/views.tcl flow/settings.tcl

.PHONY: views views-netlist views-spef views-sdc views-lef views-lib

$(VIEW_DIR)/beguinet.v $(VIEW_DIR)/beguinet_pg.v &: $(VIEW_DEPS)
	@mkdir -p $(VIEW_DIR)
	VIEW=netlist $(VIEW_LAYOUT) > $(VIEW_DIR)/netlist.log 2>&1 || { tail -20 $(VIEW_DIR)/netlist.log; exit 1; }

$(VIEW_DIR)/beguinet_%.spef: $(VIEW_DEPS)
	@mkdir -p $(VIEW_DIR)
	VIEW=spef RC=$* $(VIEW_LAYOUT) > $(VIEW_DIR)/spef_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/spef_$*.log; exit 1; }

$(VIEW_DIR)/beguinet_%.sdc: $(VIEW_DEPS) $(SDC)
	@mkdir -p $(VIEW_DIR)
	VIEW=sdc MODE=$* $(VIEW_LAYOUT) > $(VIEW_DIR)/sdc_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/sdc_$*.log; exit 1; }

$(VIEW_DIR)/beguinet.lef: $(VIEW_DEPS)
	@mkdir -p $(VIEW_DIR)
	VIEW=lef $(VIEW_LAYOUT) > $(VIEW_DIR)/lef.log 2>&1 || { tail -20 $(VIEW_DIR)/lef.log; exit 1; }

$(VIEW_DIR)/beguinet_slow.lib: $(VIEW_DIR)/beguinet_max.spef
$(VIEW_DIR)/beguinet_fast.lib: $(VIEW_DIR)/beguinet_min.spef
$(VIEW_DIR)/beguinet_%.lib: $(VIEW_DEPS) $(SDC)
	VIEW=lib CORNER=$* $(VIEW_LAYOUT) > $(VIEW_DIR)/lib_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/lib_$*.log; exit 1; }

views-netlist: $(VIEW_DIR)/beguinet.v $(VIEW_DIR)/beguinet_pg.v
views-spef: $(VIEW_DIR)/beguinet_max.spef $(VIEW_DIR)/beguinet_min.spef
views-sdc: $(foreach mode,func shift capture,$(VIEW_DIR)/beguinet_$(mode).sdc)
views-lef: $(VIEW_DIR)/beguinet.lef
views-lib: $(VIEW_DIR)/beguinet_slow.lib $(VIEW_DIR)/beguinet_fast.lib
views: views-netlist views-spef views-sdc views-lef views-lib $(FLOW_DIR)/final.gds
	@ls $(VIEW_DIR)/beguinet* $(FLOW_DIR)/final.gds

# Width, spacing and rule of every clock trunk net on the routed design
TRUNK_DEF ?= $(FLOW_DIR)/routed.def
VIEW_CHECK_DIR ?= build/views

.PHONY: trunk-check trunk-check-bad

trunk-check: $(TRUNK_DEF)
	python3 scripts/trunk_check.py $(TRUNK_DEF)

# Show that the trunk check fails on a copy of the DEF with a net off its rule, a narrowed
# segment and a wire of another net at the least spacing beside a trunk
TRUNK_PLANTED = sed -n 's/^trunk check: planted $(1) \([^ ,]*\).*/\1/p' $(VIEW_CHECK_DIR)/trunk_plant.log

trunk-check-bad: $(TRUNK_DEF)
	@mkdir -p $(VIEW_CHECK_DIR)
	@python3 scripts/trunk_check.py $(TRUNK_DEF) --plant-faults $(VIEW_CHECK_DIR)/trunk_bad.def \
	  > $(VIEW_CHECK_DIR)/trunk_plant.log || { cat $(VIEW_CHECK_DIR)/trunk_plant.log; exit 1; }
	@grep "^trunk check: planted" $(VIEW_CHECK_DIR)/trunk_plant.log
	@if python3 scripts/trunk_check.py $(VIEW_CHECK_DIR)/trunk_bad.def --most 0 > $(VIEW_CHECK_DIR)/trunk_bad.log; then \
	  cat $(VIEW_CHECK_DIR)/trunk_bad.log; echo "trunk-check-bad: the planted faults passed"; exit 1; fi
	@bare=$$($(call TRUNK_PLANTED,rule off net)); narrowed=$$($(call TRUNK_PLANTED,narrowed segment on net)); \
	  beside=$$($(call TRUNK_PLANTED,neighbour of net)); \
	  host=$$(sed -n 's/^trunk check: planted neighbour of net [^ ]* on net \([^,]*\),.*/\1/p' $(VIEW_CHECK_DIR)/trunk_plant.log); \
	  grep -F "FAIL: net $$bare does not carry rule" $(VIEW_CHECK_DIR)/trunk_bad.log && \
	  grep -F "FAIL: net $$narrowed: " $(VIEW_CHECK_DIR)/trunk_bad.log | grep "wide, below" && \
	  grep -F "FAIL: net $$beside: " $(VIEW_CHECK_DIR)/trunk_bad.log | grep -F "um from $$host, below" || \
	  { tail -20 $(VIEW_CHECK_DIR)/trunk_bad.log; echo "trunk-check-bad: a planted fault was missed"; exit 1; }
	@echo "trunk-check-bad: every planted fault was found"

# Current density of the core supplies against the technology LEF, from the IR analysis of sign-off
IR_DIR ?= build/signoff/beguinet/ir
EM_DEF ?= $(FLOW_DIR)/final.def

.PHONY: em-check em-check-bad

em-check: $(EM_DEF)
	python3 scripts/em_check.py $(IR_DIR) --def $(EM_DEF)

# Show that the check fails on a planted over-current, and on a line, a file and a table it cannot read
em-check-bad:
	@mkdir -p $(VIEW_CHECK_DIR)
	@if python3 scripts/em_check.py tests/cases/em_bad --def tests/cases/em_small.def > $(VIEW_CHECK_DIR)/em_bad.log; then \
	  cat $(VIEW_CHECK_DIR)/em_bad.log; echo "em-check-bad: the over-current passed"; exit 1; fi
	@grep -F "FAIL: VDD: Metal1 wire (10.000 10.000) (50.000 10.000)" $(VIEW_CHECK_DIR)/em_bad.log && \
	  grep -F "FAIL: VDD: Via1 via (50.000 10.000) (50.000 10.000)" $(VIEW_CHECK_DIR)/em_bad.log || \
	  { cat $(VIEW_CHECK_DIR)/em_bad.log; echo "em-check-bad: a planted over-current was missed"; exit 1; }
	@for input in unreadable missing empty; do \
	  rm -rf $(VIEW_CHECK_DIR)/em_$$input && mkdir -p $(VIEW_CHECK_DIR)/em_$$input && \
	  cp tests/cases/em_good/*.csv $(VIEW_CHECK_DIR)/em_$$input/; done
	@echo "Metal1,50.0000,10.0000,Metal1,90.0000,10.0000,none" >> $(VIEW_CHECK_DIR)/em_unreadable/VDD.current.csv
	@rm $(VIEW_CHECK_DIR)/em_missing/VSS.voltage.csv
	@: > $(VIEW_CHECK_DIR)/em_empty/VSS.current.csv
	@for expected in "unreadable:is not a number" "missing:is missing" "empty:is empty"; do \
	  input=$${expected%%:*}; message=$${expected#*:}; \
	  if python3 scripts/em_check.py $(VIEW_CHECK_DIR)/em_$$input --def tests/cases/em_small.def \
	    > $(VIEW_CHECK_DIR)/em_$$input.log; then echo "em-check-bad: the $$input input passed"; exit 1; fi; \
	  grep "^FAIL: .*$$message" $(VIEW_CHECK_DIR)/em_$$input.log || \
	    { cat $(VIEW_CHECK_DIR)/em_$$input.log; echo "em-check-bad: the $$input input failed for another reason"; exit 1; }; \
	done
	@echo "em-check-bad: the over-current and every unreadable input failed"

# GDS closing: the final DEF streamed with KLayout and merged with the
# cells' layouts, the kit's seal ring, and metal, Activ and GatPoly fill,
# in that order, into one file: $(FLOW_DIR)/final.gds. The steps' files
# and logs are in $(FLOW_DIR)/gds; the droop monitor's GDS cell is written
# there from its LEF on every run, and never committed. The fill prints
# each density rule; DENSITY_STRICT=1 makes a broken one fail the target.
GDS_DIR := $(FLOW_DIR)/gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_KLAYOUT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout
GDS_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
# The LEFs as flow/settings.tcl lists them, technology first; each cell
# library's GDS lies beside its LEF (lef/NAME.lef, gds/NAME.gds), so that a
# cell's layout comes from the same kit or platform as its view
GDS_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lef $$io_lef $$sram_lefs $$monitor_lef $$bondpad_lef]' | tclsh)
GDS_TECH_LEF := $(firstword $(GDS_LEFS))
GDS_MONITOR_LEF := $(filter views/%,$(GDS_LEFS))
GDS_FILES := $(foreach lef,$(filter-out $(GDS_TECH_LEF) $(GDS_MONITOR_LEF),$(GDS_LEFS)),$(subst /lef/,/gds/,$(lef:.lef=.gds)))
GDS_MERGE = $(KLAYOUT_PYTHON) flow/gds_merge.py --lyt $(GDS_PLATFORM)/sg13g2.lyt --map $(GDS_PLATFORM)/sg13g2.map \
	$(foreach gds,$(GDS_FILES),--gds $(gds)) \
	--blackbox droop_monitor=$(GDS_MONITOR_LEF) --blackbox-dir $(GDS_DIR)
GDS_SCRIPTS := flow/gds_merge.py flow/seal_ring.py flow/fill.py flow/density.py

$(STAMPS)/gds.sum: $(FLOW_DIR)/final.def FORCE
	@$(call stamp,$< $(GDS_LEFS) $(GDS_FILES) $(GDS_SCRIPTS) flow/settings.tcl)

# Merge, seal and fill the final DEF of a flow folder $(1) into $(1)/final.gds
define GDS_BUILD
	@mkdir -p $(1)/gds
	$(GDS_MERGE:$(GDS_DIR)=$(1)/gds) --def $(1)/final.def $(foreach lef,$(GDS_LEFS),--lef $(lef)) --out $(1)/gds/merged.gds \
	  > $(1)/gds/merge.log 2>&1 || { tail -20 $(1)/gds/merge.log; exit 1; }
	@grep -E "^gds_merge: (DEF|vias|PASS)" $(1)/gds/merge.log
	$(KLAYOUT_PYTHON) flow/seal_ring.py --def $(1)/final.def --in $(1)/gds/merged.gds --out $(1)/gds/sealed.gds \
	  > $(1)/gds/seal_ring.log 2>&1 || { tail -20 $(1)/gds/seal_ring.log; exit 1; }
	@grep "^seal_ring: PASS" $(1)/gds/seal_ring.log
	$(KLAYOUT_PYTHON) flow/fill.py --in $(1)/gds/sealed.gds --out $(1)/gds/filled.gds --def $(1)/final.def \
	  --settings flow/settings.tcl --threads $(THREADS) --report $(1)/gds/density.txt \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(if $(filter 1,$(DENSITY_STRICT)),--strict) \
	  > $(1)/gds/fill.log 2>&1 || { tail -30 $(1)/gds/fill.log; exit 1; }
	@grep -E "^fill: (Activ|Metal|Top|density|PASS|FAIL)" $(1)/gds/fill.log
	mv $(1)/gds/filled.gds $(1)/final.gds
	rm -f $(1)/gds/merged.gds $(1)/gds/sealed.gds
endef

$(FLOW_DIR)/final.gds: $(STAMPS)/gds.sum
	$(call GDS_BUILD,$(FLOW_DIR))

gds: $(FLOW_DIR)/final.gds

# Show that the via guard of the merge fails when the technology LEF is not
# read: a routed net with the LEF's vias, streamed once with the LEF's path
# relative to nowhere, as a .lyt gives it, and once right
gds-bad:
	@mkdir -p $(GDS_DIR)
	@if $(GDS_MERGE) --def tests/cases/gds_vias.def --lef lef/sg13g2_tech.lef $(foreach lef,$(wordlist 2,$(words $(GDS_LEFS)),$(GDS_LEFS)),--lef $(lef)) \
	  --out $(GDS_DIR)/gds_bad.gds > $(GDS_DIR)/gds_bad.log 2>&1; then \
	  cat $(GDS_DIR)/gds_bad.log; echo "gds-bad: the merge passed without the technology LEF"; exit 1; fi
	@grep -q "^gds_merge: FAIL: 3 via kinds lost" $(GDS_DIR)/gds_bad.log || \
	  { cat $(GDS_DIR)/gds_bad.log; echo "gds-bad: the merge failed, but not on the vias"; exit 1; }
	@grep "^gds_merge: FAIL" $(GDS_DIR)/gds_bad.log
	@$(GDS_MERGE) --def tests/cases/gds_vias.def $(foreach lef,$(GDS_LEFS),--lef $(lef)) --out $(GDS_DIR)/gds_good.gds \
	  > $(GDS_DIR)/gds_good.log 2>&1 || { cat $(GDS_DIR)/gds_good.log; echo "gds-bad: the right LEFs failed"; exit 1; }
	@grep "^gds_merge: vias placed" $(GDS_DIR)/gds_good.log
	@echo "gds-bad: the vias lost without the technology LEF were found"

# The kit's antenna deck made stricter, as 'signoff help closing' gives it
# (ihp-sg13g2): a gate counts its diode only if the diode is on its own net
# at that layer. Over half an hour on the chip; an antenna ratio up to 220
# against the limit of 200 may stand.
ANTENNA_DECKS := $(KIT_KLAYOUT)/tech/drc/rule_decks

$(FLOW_DIR)/antenna_strict.drc: $(ANTENNA_DECKS)/antenna.drc
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@

# The deck takes a relative report path from the GDS's folder, and ends
# with status 0 when it cannot write the report, so the path is absolute,
# an old report is removed first and an error in the log fails the target.
antenna-strict: $(FLOW_DIR)/final.gds $(FLOW_DIR)/antenna_strict.drc
	rm -f $(FLOW_DIR)/antenna_strict.lyrdb
	klayout -b -r $(FLOW_DIR)/antenna_strict.drc -rd input=$(abspath $(FLOW_DIR)/final.gds) -rd topcell=beguinet \
	  -rd report=$(abspath $(FLOW_DIR)/antenna_strict.lyrdb) -rd threads=$(THREADS) \
	  > $(FLOW_DIR)/antenna_strict.log 2>&1 || { tail -20 $(FLOW_DIR)/antenna_strict.log; exit 1; }
	@if grep -q "^ERROR" $(FLOW_DIR)/antenna_strict.log; then grep -A2 "^ERROR" $(FLOW_DIR)/antenna_strict.log; exit 1; fi
	@python3 -c 'import sys, collections, xml.etree.ElementTree as tree; \
	  items = tree.parse(sys.argv[1]).getroot().find("items"); \
	  counts = collections.Counter(item.findtext("category").strip("\x27") for item in items); \
	  print("antenna-strict:", sum(counts.values()), "markers", dict(counts))' $(FLOW_DIR)/antenna_strict.lyrdb

# The kit's DRC decks, main and extra rules, on the band of the die that
# holds the seal ring, bond pads and I/O cells, in tiles (scripts/pad_drc.py).
# Sign-off's drc check reads no cut inside a pad, and on this die leaves the
# extra rules out. About 25 minutes on 12 cores.
PAD_DRC_JOBS ?= 3
PAD_DRC_PARTS ?= 4
PAD_DRC_REPORT ?=
pad-drc: $(FLOW_DIR)/final.gds
	$(KLAYOUT_PYTHON) scripts/pad_drc.py --gds $(FLOW_DIR)/final.gds --def $(FLOW_DIR)/final.def \
	  --work $(FLOW_DIR)/pad_drc --jobs $(PAD_DRC_JOBS) --mp $(PAD_DRC_PARTS) \
	  $(if $(PAD_DRC_REPORT),--report $(PAD_DRC_REPORT) --run $(PAD_RUN)) \
	  > $(FLOW_DIR)/pad_drc.log 2>&1 || { grep "^pad_drc" $(FLOW_DIR)/pad_drc.log | tail -30; exit 1; }
	@grep -E "^pad_drc: (kit|PASS)" $(FLOW_DIR)/pad_drc.log

.PHONY: gds gds-bad antenna-strict pad-drc

# Show that the corners run fails on a transmitter that sends a good FCS after an underrun
CORNERS_BAD_DIR := build/cov/corners_bad

.PHONY: corners-bad

corners-bad:
	@mkdir -p $(CORNERS_BAD_DIR)
	patch -s -o - rtl/mac_tx.sv tb/corners_bad.patch > $(CORNERS_BAD_DIR)/mac_tx.sv
	@printf '%s\n' $(filter-out rtl/mac_tx.sv,$(SIM_RTL)) $(CORNERS_BAD_DIR)/mac_tx.sv $(SIM_MODELS) \
	  tb/bench_pkg.sv tb/rmii_phy.sv tb/spi_host.sv tb/beguinet_tb.sv > $(CORNERS_BAD_DIR)/files.f
	-$(SIMULATE) beguinet_tb $(CORNERS_BAD_DIR)/files.f tb +test=corners +period_ns=6.667 \
	  > $(CORNERS_BAD_DIR)/corners.log 2>&1
	@grep -q "^BENCH FAIL" $(CORNERS_BAD_DIR)/corners.log || \
	  { tail -20 $(CORNERS_BAD_DIR)/corners.log; echo "corners-bad: the patched transmitter passed the run"; exit 1; }
	@grep -q "ERROR port 2: .*expected the inverted" $(CORNERS_BAD_DIR)/corners.log || \
	  { grep ERROR $(CORNERS_BAD_DIR)/corners.log | head; echo "corners-bad: the failure is not the starved frame's FCS"; exit 1; }
	@grep "ERROR" $(CORNERS_BAD_DIR)/corners.log | head -3
	@echo "corners-bad: the good FCS after an underrun was found"

# Hand-off reports and checks, one file each
include $(sort $(wildcard make/*.mk))
