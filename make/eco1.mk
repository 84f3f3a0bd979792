# ECO 1 on release 1.4: an interrupt for bad received frames, revision 0x02

ECO1_DIR ?= build/eco1
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCES := $(RTL) $(wildcard tb/*) design.json
ECO1_RTL := $(addprefix $(ECO1_DIR)/,$(RTL))
ECO1_SIM_RTL := $(filter-out $(ECO1_DIR)/rtl/droop_monitor.sv,$(ECO1_RTL))

.PHONY: eco1-ci eco1-sources eco1-function eco1-synth eco1 eco1-gds eco1-views eco1-early eco1-signoff \
	eco1-release-signoff eco1-antenna-strict eco1-scan-shift eco1-reset-xcheck eco1-own-checks eco1-picture

# Copy the RTL and the bench, apply every patch of eco/, and point a copy of
# design.json at the patched files
$(ECO1_DIR)/sources.sum: FORCE
	@mkdir -p $(ECO1_DIR) && $(call stamp,$(ECO1_SOURCES) $(ECO1_PATCHES) scripts/eco_design.py)

$(ECO1_DIR)/design.json: $(ECO1_DIR)/sources.sum
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb && mkdir -p $(ECO1_DIR)
	cp -r rtl tb $(ECO1_DIR)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -s -p1 -d $(ECO1_DIR) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json --copy $(ECO1_DIR) > $@

eco1-sources: $(ECO1_DIR)/design.json

# Sign-off of the patched copy's sources
ECO1_FUNCTION ?= lock,design,bench
eco1-function: $(ECO1_DIR)/design.json
	signoff run signoff/beguinet_eco1.toml -D eco=$(ECO1_DIR) --only $(ECO1_FUNCTION) -j $(SIGNOFF_CORES) \
	  --out $(ECO1_DIR)/signoff_function

# Continuous integration of the ECO level: the patched copy's lock, design
# and bench checks, the early check of its synthesized netlist, and the
# bench against its planted faults
eco1-ci: eco1-function eco1-early eco1-bench-bad

# Synthesis of the patched RTL, the reference of the ECO's equivalence
$(ECO1_DIR)/synth.sum: $(ECO1_DIR)/design.json FORCE
	@$(call stamp,$(ECO1_RTL) $(SDC) $(VIEWS) flow/settings.tcl tools/synth.tcl tools/tools.mk)

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.sum
	$(SYNTH) $(ECO1_DIR) $(ECO1_RTL) > $(ECO1_DIR)/synth.log 2>&1 || { tail -20 $(ECO1_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(ECO1_DIR)/synth.log

eco1-synth: $(ECO1_DIR)/synth.v

# Early sign-off of the ECO level on the synthesized netlist
eco1-early: $(ECO1_DIR)/synth.v
	signoff run signoff/beguinet_eco1.toml -D eco=$(ECO1_DIR) --early $(ECO1_DIR)/synth.v -j $(SIGNOFF_CORES) \
	  --out $(ECO1_DIR)/signoff_early

# The ECO's layout rules stand only where the flow folder is release 1.4's,
# since the inner make below runs the release's targets on the ECO's folder
ifneq ($(FLOW_DIR),$(ECO1_FLOW))

# The ECO on release 1.4's final database
$(ECO1_FLOW)/eco1.sum: $(FLOW_DIR)/final.def FORCE
	@mkdir -p $(ECO1_FLOW) && $(call stamp,$(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef $(FLOW_DIR)/chains.txt \
	  $(SDC) flow/settings.tcl flow/capture_bounds.tcl flow/eco1.tcl flow/eco1_logic.tcl)

$(ECO1_FLOW)/final.def: $(ECO1_FLOW)/eco1.sum
	RELEASE_DIR=$(FLOW_DIR) ECO_DIR=$(ECO1_FLOW) THREADS=$(THREADS) $(LAYOUT) flow/eco1.tcl \
	  > $(ECO1_FLOW)/eco1.log 2>&1 || { tail -20 $(ECO1_FLOW)/eco1.log; exit 1; }
	@grep -E "^eco1: ([0-9]|.* mode$$)|^worst slack|^tns" $(ECO1_FLOW)/eco1.log

eco1: $(ECO1_FLOW)/final.def

# GDS of the ECO: merge, seal ring and fill as for release 1.4
$(ECO1_FLOW)/gds.sum: $(ECO1_FLOW)/final.def FORCE
	@$(call stamp,$< $(GDS_LEFS) $(GDS_FILES) $(GDS_SCRIPTS) flow/settings.tcl)

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/gds.sum
	$(call GDS_BUILD,$(ECO1_FLOW))

eco1-gds: $(ECO1_FLOW)/final.gds

endif

# The targets of release 1.4 on the ECO's folder. The ECO's DEF and GDS
# are built here first and held as they are in the inner make, whose own
# rules for them would start the layout flow in that folder.
ECO1_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO1_FLOW) -o $(ECO1_FLOW)/final.def -o $(ECO1_FLOW)/final.gds

eco1-views: $(ECO1_FLOW)/final.gds
	$(ECO1_MAKE) views

eco1-picture: $(ECO1_FLOW)/final.def
	PICTURE_DEF=$(ECO1_FLOW)/final.def PICTURE=runs/beguinet_eco1_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(ECO1_FLOW)/picture_final.log 2>&1
	@grep "^picture:" $(ECO1_FLOW)/picture_final.log

# The stricter antenna deck on the ECO's GDS
eco1-antenna-strict: $(ECO1_FLOW)/final.gds
	$(ECO1_MAKE) antenna-strict

# Scan shift through every chain of the ECO's netlist, with its new order.
# Take the bond pad's model too, since the final netlist holds the bond pads.
eco1-scan-shift: eco1-views
	python3 scripts/scan_shift.py --simulator "$(SIMULATE_GATES)" --models $(SIM_MODELS) views/bondpad_70x70.v \
	  --netlist $(ECO1_FLOW)/views/beguinet.v --chains $(ECO1_FLOW)/chains.txt --work $(CHECK_DIR)/eco1_scan_shift

# No register with a reset and no output pin is unknown after reset, on the patched RTL
eco1-reset-xcheck: eco1-views
	python3 scripts/reset_xcheck.py --models $(SIM_MODELS) --registers-from $(ECO1_FLOW)/views/beguinet.v \
	  --simulator "$(SIMULATE)" --design $(ECO1_SIM_RTL) --work $(CHECK_DIR)/eco1_reset_xcheck

# Whole sign-off of the ECO level, then the own checks on its layout, with
# the reports of runs/ written under names of their own
ECO1_SIGNOFF_OUT := build/signoff/beguinet_eco1
ECO1_SIGNOFF_FLAGS ?= --record
ECO1_SIGNOFF_RUN ?= make-signoff-eco1
ECO1_LAYOUT_RUN ?= $(ECO1_SIGNOFF_RUN)
ECO1_OWN_CHECKS := final-clock-report trunk-check em-check em-report ir-report keepout-check pad-plan power-report
ECO1_REPORTS = IR_DIR=$(ECO1_SIGNOFF_OUT)/ir SIGNOFF_DIR=$(ECO1_SIGNOFF_OUT) SIGNOFF_RUN=$(ECO1_SIGNOFF_RUN) \
	EM_DEF=$(ECO1_FLOW)/final.def TRUNK_DEF=$(ECO1_FLOW)/final.def PAD_RUN=$(ECO1_LAYOUT_RUN) \
	IR_REPORT=runs/eco1_ir_report.rst IR_PICTURE=runs/eco1_ir_drop_map.png EM_REPORT=runs/eco1_em_report.rst \
	PAD_REPORT=runs/eco1_pad_plan.rst POWER_REPORT=runs/eco1_power_breakdown.rst

eco1-own-checks: eco1-views $(ECO1_DIR)/design.json
	status=0; for check in $(ECO1_OWN_CHECKS); do \
	  $(ECO1_MAKE) $$check $(ECO1_REPORTS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco1-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco1-reset-xcheck || status=1; \
	exit $$status

eco1-signoff: $(ECO1_DIR)/synth.v $(ECO1_DIR)/design.json eco1-views
	status=0; \
	$(ECO1_MAKE) antenna-strict THREADS=$(ANTENNA_THREADS) > $(ECO1_FLOW)/antenna_strict_make.log 2>&1 & \
	antenna=$$!; \
	signoff run signoff/beguinet_eco1.toml -D eco=$(ECO1_DIR) -D release=$(FLOW_DIR) -j $(SIGNOFF_CORES) \
	  --out $(ECO1_SIGNOFF_OUT) $(ECO1_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	wait $$antenna || status=1; \
	tail -3 $(ECO1_FLOW)/antenna_strict_make.log; \
	exit $$status
