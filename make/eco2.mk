# ECO 2 on release 1.5: three reset repairs

ECO2_DIR ?= build/eco2
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_SOURCES := $(RTL) $(wildcard tb/*) design.json
ECO2_RTL := $(addprefix $(ECO2_DIR)/,$(RTL))
ECO2_SIM_RTL := $(filter-out $(ECO2_DIR)/rtl/droop_monitor.sv,$(ECO2_RTL))

.PHONY: eco2-ci eco2-sources eco2-function eco2-synth eco2 eco2-gds eco2-views eco2-early eco2-signoff \
	eco2-release-signoff eco2-antenna-strict eco2-scan-shift eco2-reset-xcheck eco2-own-checks eco2-picture

# Copy the RTL and the bench, apply every patch of eco/, and point a copy of
# design.json at the patched files
$(ECO2_DIR)/sources.sum: FORCE
	@mkdir -p $(ECO2_DIR) && $(call stamp,$(ECO2_SOURCES) $(ECO2_PATCHES) scripts/eco_design.py)

$(ECO2_DIR)/design.json: $(ECO2_DIR)/sources.sum
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb && mkdir -p $(ECO2_DIR)
	cp -r rtl tb $(ECO2_DIR)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -s -p1 -d $(ECO2_DIR) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json --copy $(ECO2_DIR) > $@

eco2-sources: $(ECO2_DIR)/design.json

# Sign-off of the patched copy's sources
ECO2_FUNCTION ?= lock,design,bench
eco2-function: $(ECO2_DIR)/design.json
	signoff run signoff/beguinet_eco2.toml -D eco=$(ECO2_DIR) --only $(ECO2_FUNCTION) -j $(SIGNOFF_CORES) \
	  --out $(ECO2_DIR)/signoff_function

# Continuous integration of the ECO level: the patched copy's lock, design
# and bench checks, the early check of its synthesized netlist, and the
# bench against its planted faults
eco2-ci: eco2-function eco2-early eco2-bench-bad

# Synthesis of the patched RTL, the reference of the ECO's equivalence
$(ECO2_DIR)/synth.sum: $(ECO2_DIR)/design.json FORCE
	@$(call stamp,$(ECO2_RTL) $(SDC) $(VIEWS) flow/settings.tcl tools/synth.tcl tools/tools.mk)

$(ECO2_DIR)/synth.v: $(ECO2_DIR)/synth.sum
	$(SYNTH) $(ECO2_DIR) $(ECO2_RTL) > $(ECO2_DIR)/synth.log 2>&1 || { tail -20 $(ECO2_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(ECO2_DIR)/synth.log

eco2-synth: $(ECO2_DIR)/synth.v

# Early sign-off of the ECO level on the synthesized netlist
eco2-early: $(ECO2_DIR)/synth.v
	signoff run signoff/beguinet_eco2.toml -D eco=$(ECO2_DIR) --early $(ECO2_DIR)/synth.v -j $(SIGNOFF_CORES) \
	  --out $(ECO2_DIR)/signoff_early

# The ECO's layout rules stand only where the flow folder is not the ECO's,
# since the inner make below runs the release's targets on the ECO's folder
ifneq ($(FLOW_DIR),$(ECO2_FLOW))

# The ECO on release 1.5's final database, that of ECO 1
$(ECO2_FLOW)/eco2.sum: $(ECO1_FLOW)/final.def FORCE
	@mkdir -p $(ECO2_FLOW) && $(call stamp,$(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.spef $(ECO1_FLOW)/chains.txt \
	  $(SDC) flow/settings.tcl flow/capture_bounds.tcl flow/eco2.tcl flow/eco2_logic.tcl)

$(ECO2_FLOW)/final.def: $(ECO2_FLOW)/eco2.sum
	RELEASE_DIR=$(ECO1_FLOW) ECO_DIR=$(ECO2_FLOW) THREADS=$(THREADS) $(LAYOUT) flow/eco2.tcl \
	  > $(ECO2_FLOW)/eco2.log 2>&1 || { tail -20 $(ECO2_FLOW)/eco2.log; exit 1; }
	@grep -E "^eco2: ([0-9]|.* mode$$)|^worst slack|^tns" $(ECO2_FLOW)/eco2.log

eco2: $(ECO2_FLOW)/final.def

# GDS of the ECO: merge, seal ring and fill as for release 1.4
$(ECO2_FLOW)/gds.sum: $(ECO2_FLOW)/final.def FORCE
	@$(call stamp,$< $(GDS_LEFS) $(GDS_FILES) $(GDS_SCRIPTS) flow/settings.tcl)

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/gds.sum
	$(call GDS_BUILD,$(ECO2_FLOW))

eco2-gds: $(ECO2_FLOW)/final.gds

endif

# The targets of release 1.4 on the ECO's folder. The ECO's DEF and GDS
# are built here first and held as they are in the inner make, whose own
# rules for them would start the layout flow in that folder.
ECO2_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO2_FLOW) -o $(ECO2_FLOW)/final.def -o $(ECO2_FLOW)/final.gds

eco2-views: $(ECO2_FLOW)/final.gds
	$(ECO2_MAKE) views

eco2-picture: $(ECO2_FLOW)/final.def
	PICTURE_DEF=$(ECO2_FLOW)/final.def PICTURE=runs/beguinet_eco2_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(ECO2_FLOW)/picture_final.log 2>&1
	@grep "^picture:" $(ECO2_FLOW)/picture_final.log

# The stricter antenna deck on the ECO's GDS
eco2-antenna-strict: $(ECO2_FLOW)/final.gds
	$(ECO2_MAKE) antenna-strict

# Scan shift through every chain of the ECO's netlist, with its new order.
# Take the bond pad's model too, since the final netlist holds the bond pads.
eco2-scan-shift: eco2-views
	python3 scripts/scan_shift.py --simulator "$(SIMULATE_GATES)" --models $(SIM_MODELS) views/bondpad_70x70.v \
	  --netlist $(ECO2_FLOW)/views/beguinet.v --chains $(ECO2_FLOW)/chains.txt --work $(CHECK_DIR)/eco2_scan_shift

# No register with a reset and no output pin is unknown after reset, on the patched RTL
eco2-reset-xcheck: eco2-views
	python3 scripts/reset_xcheck.py --models $(SIM_MODELS) --registers-from $(ECO2_FLOW)/views/beguinet.v \
	  --simulator "$(SIMULATE)" --design $(ECO2_SIM_RTL) --work $(CHECK_DIR)/eco2_reset_xcheck

# Whole sign-off of the ECO level, then the own checks on its layout, with
# the reports of runs/ written under names of their own
ECO2_SIGNOFF_OUT := build/signoff/beguinet_eco2
ECO2_SIGNOFF_FLAGS ?= --record
ECO2_SIGNOFF_RUN ?= make-signoff-eco2
ECO2_LAYOUT_RUN ?= $(ECO2_SIGNOFF_RUN)
ECO2_OWN_CHECKS := final-clock-report trunk-check em-check em-report ir-report keepout-check pad-plan power-report
ECO2_REPORTS = IR_DIR=$(ECO2_SIGNOFF_OUT)/ir SIGNOFF_DIR=$(ECO2_SIGNOFF_OUT) SIGNOFF_RUN=$(ECO2_SIGNOFF_RUN) \
	EM_DEF=$(ECO2_FLOW)/final.def TRUNK_DEF=$(ECO2_FLOW)/final.def PAD_RUN=$(ECO2_LAYOUT_RUN) \
	IR_REPORT=runs/eco2_ir_report.rst IR_PICTURE=runs/eco2_ir_drop_map.png EM_REPORT=runs/eco2_em_report.rst \
	PAD_REPORT=runs/eco2_pad_plan.rst POWER_REPORT=runs/eco2_power_breakdown.rst

eco2-own-checks: eco2-views $(ECO2_DIR)/design.json
	status=0; for check in $(ECO2_OWN_CHECKS); do \
	  $(ECO2_MAKE) $$check $(ECO2_REPORTS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco2-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco2-reset-xcheck || status=1; \
	exit $$status

eco2-signoff: $(ECO2_DIR)/synth.v $(ECO2_DIR)/design.json eco2-views
	status=0; \
	$(ECO2_MAKE) antenna-strict THREADS=$(ANTENNA_THREADS) > $(ECO2_FLOW)/antenna_strict_make.log 2>&1 & \
	antenna=$$!; \
	signoff run signoff/beguinet_eco2.toml -D eco=$(ECO2_DIR) -D release=$(ECO1_FLOW) -j $(SIGNOFF_CORES) \
	  --out $(ECO2_SIGNOFF_OUT) $(ECO2_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	wait $$antenna || status=1; \
	tail -3 $(ECO2_FLOW)/antenna_strict_make.log; \
	exit $$status
