# release 1.4: the config reset leaves the core side, an ECO on the routed
# release 1.3 layout. release 1.3's sources and the grade's constraints are
# copied and patched in a folder of their own, so that every earlier release
# still builds from its files as they are
CFR := config_reset
CFR_DIR := eco/$(CFR)
CFR_BUILD := build/eco/$(CFR)
CFR_SRC := $(CFR_BUILD)/src
CFR_PATCHES := $(wildcard $(CFR_DIR)/*.patch)
CFR_SOURCES := $(CFR_SRC)/design.json
CFR_CONFIG := vdcm_edec_150_eco2
CFR_SDC_DIR := $(CFR_SRC)/constraints
CFR_FUNC_SDC := $(CFR_SDC_DIR)/$(DESIGN)_func.sdc

.PHONY: cfr-sources
cfr-sources: $(CFR_SOURCES)

$(CFR_BUILD)/sources.sha256: STAMP_INPUTS = $(ROD_PATCHES) $(ECO_FROZEN) $(ECO_PATCHES) $(GRADE_RTL) $(GRADE_DIR)/design.json \
    $(GRADE_DIR)/constraints/*.sdc $(CFR_PATCHES) $(CFR_DIR)/eco.mk
$(CFR_BUILD)/sources.sha256: STAMP_TEXT = config reset sources

# patches apply in name order to a copy of release 1.3's sources
$(CFR_SOURCES): $(CFR_BUILD)/sources.sha256 $(ROD_SOURCES)
	rm -rf $(CFR_SRC)
	mkdir -p $(CFR_SRC)/rtl $(CFR_SDC_DIR)
	cp $(ROD_SRC)/rtl/*.sv $(CFR_SRC)/rtl/
	cp $(ROD_SRC)/design.json $(CFR_SRC)/
	cp $(GRADE_DIR)/constraints/*.sdc $(CFR_SDC_DIR)/
	for patch in $(sort $(CFR_PATCHES)); do \
	    patch -p1 -s -d $(CFR_SRC) < $$patch || exit 1; \
	done
	@echo "$(CFR): patched sources in $(CFR_SRC)"

# synthesis of the patched RTL at the grade's clock, the sign-off's files.synth
CFR_SYNTH_DIR := $(CFR_BUILD)/synth
CFR_SYNTH_NETLIST := $(CFR_SYNTH_DIR)/$(DESIGN).v
CFR_SYNTH_OPTIONS = SYNTH_DIR=$(CFR_SYNTH_DIR) SYNTH_DESIGN_FILE=$(CFR_SRC)/design.json \
    SYNTH_SDC=$(CFR_FUNC_SDC) SRAM_MASTER=$(GRADE_SRAM) SYNTH_SRAM=$(GRADE_SRAM) \
    SYNTH_INPUTS="$(CFR_SRC)/design.json $(sort $(wildcard $(CFR_SRC)/rtl/*.sv $(CFR_SDC_DIR)/*.sdc))"

.PHONY: cfr-synth
cfr-synth: $(CFR_SOURCES)
	$(MAKE) --no-print-directory synth $(CFR_SYNTH_OPTIONS)

# layout
# the edits, repair, routing and fill run as one stage on the release 1.3
# database; the GDS merge is the release flow's
CFR_LAYOUT_DIR := $(CFR_BUILD)/layout
CFR_LAYOUT_DB := $(CFR_LAYOUT_DIR)/$(DESIGN).odb
CFR_LAYOUT_DEF := $(CFR_LAYOUT_DIR)/$(DESIGN).def
CFR_LAYOUT_GDS := $(CFR_LAYOUT_DIR)/$(DESIGN).gds
CFR_START_DB := $(ROD_LAYOUT_DB)

.PHONY: cfr-layout
cfr-layout: $(CFR_LAYOUT_GDS)

$(CFR_LAYOUT_DIR)/inputs.sha256: $(ROD_LAYOUT_GDS) $(CFR_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(CFR_START_DB) $(CFR_DIR)/eco.tcl $(FLOW_SETUP) flow/backend.tcl flow/trunk_access.tcl \
	    $(PNR_HOOKS) $(CFR_SDC_DIR)/*.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CFR_LAYOUT_DB): $(CFR_LAYOUT_DIR)/inputs.sha256
	@rm -f $@ $(CFR_LAYOUT_DEF) $(CFR_LAYOUT_GDS)
	STAGE_INPUT=$(CFR_START_DB) STAGE_OUTPUT=$(CFR_LAYOUT_DIR) DESIGN_SDC=$(CFR_FUNC_SDC) PNR_HOOKS=$(PNR_HOOKS) \
	    SRAM_MASTER=$(GRADE_SRAM) $(PNR) -exit $(CFR_DIR)/eco.tcl > $(CFR_LAYOUT_DIR)/eco.log 2>&1 \
	    || { tail -20 $(CFR_LAYOUT_DIR)/eco.log; exit 1; }
	cat $(CFR_LAYOUT_DIR)/eco_report.txt

$(CFR_LAYOUT_GDS): $(CFR_LAYOUT_DB) flow/gds.py
	@rm -f $@
	SRAM_MASTER=$(GRADE_SRAM) $(KLAYOUT) -zz -r flow/gds.py -rd input_def=$(CFR_LAYOUT_DEF) -rd output_gds=$@ \
	    > $(CFR_LAYOUT_DIR)/gds.log 2>&1 || (tail -5 $(CFR_LAYOUT_DIR)/gds.log; exit 1)
	grep '^gds:' $(CFR_LAYOUT_DIR)/gds.log

# netlist of the ECO layout
CFR_NETLIST := $(CFR_LAYOUT_DIR)/$(DESIGN)_final.v
.PHONY: cfr-netlist
cfr-netlist: $(CFR_NETLIST)
$(CFR_NETLIST): $(CFR_LAYOUT_GDS)
	STAGE_INPUT=$(CFR_LAYOUT_DB) STAGE_OUTPUT=$(CFR_LAYOUT_DIR) NETLIST_OUT=$@ SRAM_MASTER=$(GRADE_SRAM) \
	    $(PNR) -exit flow/write_netlist.tcl > $(CFR_LAYOUT_DIR)/write_netlist.log 2>&1

# the project's own checks on the ECO
# equivalence of the ECO netlist with the patched RTL, scan shift through
# every chain, the four-state check on the patched RTL, and the routed
# layout's rules, floorplan, pins, SRAM pin drivers, crossing bounds, skew and
# insertion delay; cfr-checks builds the netlist and layout first
CFR_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CFR_SRC)/design.json"))["files"]))')
CFR_SCAN_SHIFT_DIR ?= $(CFR_BUILD)/scan_shift
.PHONY: cfr-eqcheck cfr-scan-shift cfr-xcheck cfr-crossing-bounds cfr-sram-pins cfr-clock-skew cfr-checks-routed cfr-checks

cfr-eqcheck:
	$(MAKE) --no-print-directory -o $(CFR_NETLIST) eqcheck EQCHECK_NETLIST=$(CFR_NETLIST) EQCHECK_HINTS=$(CFR_SYNTH_DIR)/stages \
	    EQCHECK_DIR=$(shell readlink -f build)/eco/$(CFR)/eqcheck RTL_FILES="$(CFR_RTL_FILES)" SRAM_MASTER=$(GRADE_SRAM)

cfr-scan-shift:
	$(MAKE) --no-print-directory -o $(CFR_NETLIST) scan-shift SCAN_SHIFT_NETLIST=$(CFR_NETLIST) \
	    SCAN_SHIFT_DIR=$(CFR_SCAN_SHIFT_DIR) SRAM_MASTER=$(GRADE_SRAM)

cfr-xcheck: $(CFR_SOURCES) $(GRADE_XCHECK_TB)
	$(MAKE) --no-print-directory xcheck SRAM_MASTER=$(GRADE_SRAM) RTL_FILES="$(CFR_RTL_FILES)" \
	    XCHECK_DIR=$(CFR_BUILD)/xcheck XCHECK_TB=$(GRADE_XCHECK_TB)

cfr-crossing-bounds:
	@mkdir -p $(CFR_BUILD)/bounds
	status=0; \
	for mode in func shift; do \
	    BOUNDS_NETLIST=$(CFR_NETLIST) BOUNDS_SDC=$(CFR_SDC_DIR)/$(DESIGN)_$$mode.sdc SRAM_MASTER=$(GRADE_SRAM) \
	    BOUNDS_REPORT=$(CFR_BUILD)/bounds/$$mode.rpt $(STA) -no_init -no_splash -exit checks/crossing_bounds.tcl \
	        > $(CFR_BUILD)/bounds/$$mode.log 2>&1 || status=1; \
	    grep '^crossing bound:' $(CFR_BUILD)/bounds/$$mode.log; \
	    echo "$$mode: $$(tail -1 $(CFR_BUILD)/bounds/$$mode.log)"; \
	done; \
	exit $$status

cfr-sram-pins:
	$(PYTHON_EXE) checks/sram_pins.py $(CFR_LAYOUT_DEF) --master $(GRADE_SRAM)

cfr-clock-skew:
	SKEW_DB=$(CFR_LAYOUT_DB) SKEW_SDC=$(CFR_FUNC_SDC) SRAM_MASTER=$(GRADE_SRAM) \
	    $(PNR) -exit checks/clock_skew.tcl > $(CFR_BUILD)/clock_skew.log 2>&1; status=$$?; \
	grep '^clock_skew\|^  ' $(CFR_BUILD)/clock_skew.log; exit $$status

cfr-checks-routed: export FLOORPLAN_TARGETS = $(GRADE_FLOORPLAN_TARGETS)
cfr-checks-routed:
	export SRAM_MASTER=$(GRADE_SRAM); status=0; \
	$(PYTHON_EXE) checks/padding.py $(CFR_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/reserved_tracks.py $(CFR_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/clock_trunks.py $(CFR_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/floorplan.py --floorplan $(GRADE_BUILD)/layout/floorplan/floorplan.def $(CFR_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/pins.py $(CFR_LAYOUT_DEF) $(ROD_PIN_ABSTRACT) || status=1; \
	$(MAKE) --no-print-directory cfr-sram-pins || status=1; \
	$(MAKE) --no-print-directory cfr-crossing-bounds || status=1; \
	$(MAKE) --no-print-directory cfr-clock-skew || status=1; \
	exit $$status

cfr-checks: cfr-synth cfr-netlist
	status=0; \
	$(MAKE) --no-print-directory cfr-checks-routed || status=1; \
	$(MAKE) --no-print-directory cfr-scan-shift || status=1; \
	$(MAKE) --no-print-directory cfr-xcheck || status=1; \
	$(MAKE) --no-print-directory cfr-eqcheck || status=1; \
	exit $$status

# hand-off views of release 1.4, from the ECO database
CFR_VIEWS_DIR := $(CFR_BUILD)/views
.PHONY: cfr-views
cfr-views: $(CFR_LAYOUT_GDS)
	SRAM_MASTER=$(GRADE_SRAM) $(MAKE) --no-print-directory -o $(CFR_LAYOUT_GDS) views FINAL_DIR=$(CFR_LAYOUT_DIR) \
	    VIEWS_DIR=$(CFR_VIEWS_DIR) VIEW_SDC_DIR=$(CFR_SDC_DIR) READBACK_DIR=$(CFR_BUILD)/readback \
	    SRAM_MASTER=$(GRADE_SRAM)

# the config reset sweep of the testbench's top level copy
-include $(CFR_DIR)/reset_test.mk

# every run of the locked testbench on releases 1.3 and 1.4 with the port
# trace recorder bound in, compared edge by edge, outside CI
CFR_TRACE := $(CFR_BUILD)/trace
.PHONY: cfr-trace-compare
cfr-trace-compare: $(CFR_SOURCES) $(ROD_SOURCES) $(ROD_MODELS)
	$(CFR_DIR)/trace_check.sh $(CFR_TRACE) $(ROD_MODELS)

# pictures of the ECO for the run record: the die, the committed set and the
# synchronizer reset
.PHONY: cfr-picture
cfr-picture:
	SRAM_MASTER=$(GRADE_SRAM) $(PYTHON_EXE) $(CFR_DIR)/picture.py $(ROD_LAYOUT_DEF) $(CFR_LAYOUT_DEF) \
	    --out $(CFR_BUILD)/pictures --width 1000
