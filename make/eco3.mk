# ECO 3 on release 1.6: the byte 19 time of a frame whose byte 19 is partial

ECO3_DIR ?= build/eco3
ECO3_FLOW := $(ECO3_DIR)/flow
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/eco3/*.patch))
ECO3_SOURCES := $(RTL) $(wildcard tb/*) design.json
ECO3_RTL := $(addprefix $(ECO3_DIR)/,$(RTL))
ECO3_SIM_RTL := $(filter-out $(ECO3_DIR)/rtl/droop_monitor.sv,$(ECO3_RTL))

.PHONY: eco3-ci eco3-sources eco3-function eco3-synth eco3 eco3-gds eco3-views eco3-early eco3-signoff \
	eco3-release-signoff eco3-antenna-strict eco3-pad-drc-bad eco3-scan-shift eco3-reset-xcheck eco3-own-checks eco3-picture

# Copy the RTL and the bench, apply every patch of eco/, and point a copy of
# design.json at the patched files
$(ECO3_DIR)/sources.sum: FORCE
	@mkdir -p $(ECO3_DIR) && $(call stamp,$(ECO3_SOURCES) $(ECO3_PATCHES) scripts/eco_design.py)

$(ECO3_DIR)/design.json: $(ECO3_DIR)/sources.sum
	rm -rf $(ECO3_DIR)/rtl $(ECO3_DIR)/tb && mkdir -p $(ECO3_DIR)
	cp -r rtl tb $(ECO3_DIR)/
	@for patch in $(ECO3_PATCHES); do \
	  echo "eco3: applying $$patch"; \
	  patch -s -p1 -d $(ECO3_DIR) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json --copy $(ECO3_DIR) > $@

eco3-sources: $(ECO3_DIR)/design.json

# Sign-off of the patched copy's sources
ECO3_FUNCTION ?= lock,design,bench
eco3-function: $(ECO3_DIR)/design.json
	signoff run signoff/beguinet_eco3.toml -D eco=$(ECO3_DIR) --only $(ECO3_FUNCTION) -j $(SIGNOFF_CORES) \
	  --out $(ECO3_DIR)/signoff_function

# Continuous integration of the ECO level: the patched copy's lock, design
# and bench checks, the early check of its synthesized netlist, and the
# bench against its planted faults
eco3-ci: eco3-function eco3-early eco3-bench-bad

# Synthesis of the patched RTL, the reference of the ECO's equivalence
$(ECO3_DIR)/synth.sum: $(ECO3_DIR)/design.json FORCE
	@$(call stamp,$(ECO3_RTL) $(SDC) $(VIEWS) flow/settings.tcl tools/synth.tcl tools/tools.mk)

$(ECO3_DIR)/synth.v: $(ECO3_DIR)/synth.sum
	$(SYNTH) $(ECO3_DIR) $(ECO3_RTL) > $(ECO3_DIR)/synth.log 2>&1 || { tail -20 $(ECO3_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(ECO3_DIR)/synth.log

eco3-synth: $(ECO3_DIR)/synth.v

# Early sign-off of the ECO level on the synthesized netlist
eco3-early: $(ECO3_DIR)/synth.v
	signoff run signoff/beguinet_eco3.toml -D eco=$(ECO3_DIR) --early $(ECO3_DIR)/synth.v -j $(SIGNOFF_CORES) \
	  --out $(ECO3_DIR)/signoff_early

# The ECO's layout rules stand only where the flow folder is not the ECO's,
# since the inner make below runs the release's targets on the ECO's folder
ifneq ($(FLOW_DIR),$(ECO3_FLOW))

# The ECO on release 1.6's final database, that of ECO 2
$(ECO3_FLOW)/eco3.sum: $(ECO2_FLOW)/final.def FORCE
	@mkdir -p $(ECO3_FLOW) && $(call stamp,$(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.spef $(ECO2_FLOW)/chains.txt \
	  $(SDC) flow/settings.tcl flow/capture_bounds.tcl flow/eco3.tcl flow/eco3_logic.tcl flow/pad_vias.tcl)

$(ECO3_FLOW)/final.def: $(ECO3_FLOW)/eco3.sum
	RELEASE_DIR=$(ECO2_FLOW) ECO_DIR=$(ECO3_FLOW) THREADS=$(THREADS) $(LAYOUT) flow/eco3.tcl \
	  > $(ECO3_FLOW)/eco3.log 2>&1 || { tail -20 $(ECO3_FLOW)/eco3.log; exit 1; }
	@grep -E "^eco3: ([0-9]|.* mode$$)|^worst slack|^tns" $(ECO3_FLOW)/eco3.log

eco3: $(ECO3_FLOW)/final.def

# GDS of the ECO: merge, seal ring and fill as for release 1.4
$(ECO3_FLOW)/gds.sum: $(ECO3_FLOW)/final.def FORCE
	@$(call stamp,$< $(GDS_LEFS) $(GDS_FILES) $(GDS_SCRIPTS) flow/settings.tcl)

$(ECO3_FLOW)/final.gds: $(ECO3_FLOW)/gds.sum
	$(call GDS_BUILD,$(ECO3_FLOW))

eco3-gds: $(ECO3_FLOW)/final.gds

endif

# The targets of release 1.4 on the ECO's folder. The ECO's DEF and GDS
# are built here first and held as they are in the inner make, whose own
# rules for them would start the layout flow in that folder.
ECO3_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO3_FLOW) -o $(ECO3_FLOW)/final.def -o $(ECO3_FLOW)/final.gds

eco3-views: $(ECO3_FLOW)/final.gds
	$(ECO3_MAKE) views

eco3-picture: $(ECO3_FLOW)/final.def
	PICTURE_DEF=$(ECO3_FLOW)/final.def PICTURE=runs/beguinet_eco3_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(ECO3_FLOW)/picture_final.log 2>&1
	@grep "^picture:" $(ECO3_FLOW)/picture_final.log

# The stricter antenna deck on the ECO's GDS
eco3-antenna-strict: $(ECO3_FLOW)/final.gds
	$(ECO3_MAKE) antenna-strict

# Scan shift through every chain of the ECO's netlist, with its new order.
# Take the bond pad's model too, since the final netlist holds the bond pads.
eco3-scan-shift: eco3-views
	python3 scripts/scan_shift.py --simulator "$(SIMULATE_GATES)" --models $(SIM_MODELS) views/bondpad_70x70.v \
	  --netlist $(ECO3_FLOW)/views/beguinet.v --chains $(ECO3_FLOW)/chains.txt --work $(CHECK_DIR)/eco3_scan_shift

# No register with a reset and no output pin is unknown after reset, on the patched RTL
eco3-reset-xcheck: eco3-views
	python3 scripts/reset_xcheck.py --models $(SIM_MODELS) --registers-from $(ECO3_FLOW)/views/beguinet.v \
	  --simulator "$(SIMULATE)" --design $(ECO3_SIM_RTL) --work $(CHECK_DIR)/eco3_reset_xcheck

# Show that the pad ring's DRC check fails on release 1.6, whose power grid
# stage left TopVia2 arrays over the cuts of the core supply pads and their
# bond pads: its final DEF merged with the cells' layouts (no seal ring or
# fill), and the tile of the west edge that holds two such pads
ECO3_PAD_DRC_BAD := $(CHECK_DIR)/eco3_pad_drc_bad
eco3-pad-drc-bad: $(ECO2_FLOW)/final.def
	@mkdir -p $(ECO3_PAD_DRC_BAD)
	$(GDS_MERGE:$(GDS_DIR)=$(ECO3_PAD_DRC_BAD)) --def $(ECO2_FLOW)/final.def $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  --out $(ECO3_PAD_DRC_BAD)/release16.gds > $(ECO3_PAD_DRC_BAD)/merge.log 2>&1 || { tail -20 $(ECO3_PAD_DRC_BAD)/merge.log; exit 1; }
	@if $(KLAYOUT_PYTHON) scripts/pad_drc.py --gds $(ECO3_PAD_DRC_BAD)/release16.gds --def $(ECO2_FLOW)/final.def \
	  --work $(ECO3_PAD_DRC_BAD)/tiles --only west1 --jobs 1 --mp 8 > $(ECO3_PAD_DRC_BAD)/pad_drc.log 2>&1; then \
	  cat $(ECO3_PAD_DRC_BAD)/pad_drc.log; echo "eco3-pad-drc-bad: release 1.6 passed"; exit 1; fi
	@grep "^pad_drc: design: TV2.a " $(ECO3_PAD_DRC_BAD)/pad_drc.log && grep "^pad_drc: design: TV2.b " $(ECO3_PAD_DRC_BAD)/pad_drc.log || \
	  { tail -20 $(ECO3_PAD_DRC_BAD)/pad_drc.log; echo "eco3-pad-drc-bad: release 1.6 failed for another reason"; exit 1; }
	@echo "eco3-pad-drc-bad: the TopVia2 arrays of release 1.6 were found"

# Whole sign-off of the ECO level, then the own checks on its layout, with
# the reports of runs/ written under names of their own
ECO3_SIGNOFF_OUT := build/signoff/beguinet_eco3
ECO3_SIGNOFF_FLAGS ?= --record
ECO3_SIGNOFF_RUN ?= make-signoff-eco3
ECO3_LAYOUT_RUN ?= $(ECO3_SIGNOFF_RUN)
ECO3_OWN_CHECKS := final-clock-report trunk-check em-check em-report ir-report keepout-check pad-plan power-report \
	pad-drc
ECO3_REPORTS = IR_DIR=$(ECO3_SIGNOFF_OUT)/ir SIGNOFF_DIR=$(ECO3_SIGNOFF_OUT) SIGNOFF_RUN=$(ECO3_SIGNOFF_RUN) \
	EM_DEF=$(ECO3_FLOW)/final.def TRUNK_DEF=$(ECO3_FLOW)/final.def PAD_RUN=$(ECO3_LAYOUT_RUN) \
	IR_REPORT=runs/eco3_ir_report.rst IR_PICTURE=runs/eco3_ir_drop_map.png EM_REPORT=runs/eco3_em_report.rst \
	PAD_REPORT=runs/eco3_pad_plan.rst POWER_REPORT=runs/eco3_power_breakdown.rst PAD_DRC_REPORT=runs/eco3_pad_drc.rst

eco3-own-checks: eco3-views $(ECO3_DIR)/design.json
	status=0; for check in $(ECO3_OWN_CHECKS); do \
	  $(ECO3_MAKE) $$check $(ECO3_REPORTS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco3-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco3-reset-xcheck || status=1; \
	$(MAKE) --no-print-directory eco3-pad-drc-bad || status=1; \
	exit $$status

eco3-signoff: $(ECO3_DIR)/synth.v $(ECO3_DIR)/design.json eco3-views
	status=0; \
	$(ECO3_MAKE) antenna-strict THREADS=$(ANTENNA_THREADS) > $(ECO3_FLOW)/antenna_strict_make.log 2>&1 & \
	antenna=$$!; \
	signoff run signoff/beguinet_eco3.toml -D eco=$(ECO3_DIR) -D release=$(ECO2_FLOW) -j $(SIGNOFF_CORES) \
	  --out $(ECO3_SIGNOFF_OUT) $(ECO3_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco3-own-checks || status=1; \
	wait $$antenna || status=1; \
	tail -3 $(ECO3_FLOW)/antenna_strict_make.log; \
	exit $$status
