# release 1.5: the core and link resets reach the register file at a clk_cfg
# edge, and the core answers a start request in every state, an ECO on the
# routed release 1.4 layout. release 1.4's patched sources are copied and
# patched again in a folder of their own
RCX := reset_crossing
RCX_DIR := eco/$(RCX)
RCX_BUILD := build/eco/$(RCX)
RCX_SRC := $(RCX_BUILD)/src
RCX_PATCHES := $(wildcard $(RCX_DIR)/*.patch)
RCX_SOURCES := $(RCX_SRC)/design.json
RCX_CONFIG := vdcm_edec_150_eco3
RCX_SDC_DIR := $(RCX_SRC)/constraints
RCX_FUNC_SDC := $(RCX_SDC_DIR)/$(DESIGN)_func.sdc

.PHONY: rcx-sources
rcx-sources: $(RCX_SOURCES)

$(RCX_BUILD)/sources.sha256: STAMP_INPUTS = $(ROD_PATCHES) $(ECO_FROZEN) $(ECO_PATCHES) $(GRADE_RTL) $(GRADE_DIR)/design.json \
    $(GRADE_DIR)/constraints/*.sdc $(CFR_PATCHES) $(CFR_DIR)/eco.mk $(RCX_PATCHES) $(RCX_DIR)/eco.mk
$(RCX_BUILD)/sources.sha256: STAMP_TEXT = reset crossing sources

# patches apply in name order to a copy of release 1.4's sources
$(RCX_SOURCES): $(RCX_BUILD)/sources.sha256 $(CFR_SOURCES)
	rm -rf $(RCX_SRC)
	mkdir -p $(RCX_SRC)/rtl $(RCX_SDC_DIR)
	cp $(CFR_SRC)/rtl/*.sv $(RCX_SRC)/rtl/
	cp $(CFR_SRC)/design.json $(RCX_SRC)/
	cp $(CFR_SDC_DIR)/*.sdc $(RCX_SDC_DIR)/
	for patch in $(sort $(RCX_PATCHES)); do \
	    patch -p1 -s -d $(RCX_SRC) < $$patch || exit 1; \
	done
	@echo "$(RCX): patched sources in $(RCX_SRC)"

# synthesis of the patched RTL at the grade's clock, the sign-off's files.synth
RCX_SYNTH_DIR := $(RCX_BUILD)/synth
RCX_SYNTH_NETLIST := $(RCX_SYNTH_DIR)/$(DESIGN).v
RCX_SYNTH_OPTIONS = SYNTH_DIR=$(RCX_SYNTH_DIR) SYNTH_DESIGN_FILE=$(RCX_SRC)/design.json \
    SYNTH_SDC=$(RCX_FUNC_SDC) SRAM_MASTER=$(GRADE_SRAM) SYNTH_SRAM=$(GRADE_SRAM) \
    SYNTH_INPUTS="$(RCX_SRC)/design.json $(sort $(wildcard $(RCX_SRC)/rtl/*.sv $(RCX_SDC_DIR)/*.sdc))"

.PHONY: rcx-synth
rcx-synth: $(RCX_SOURCES)
	$(MAKE) --no-print-directory synth $(RCX_SYNTH_OPTIONS)

# layout
# the edits, repair, routing and fill run as one stage on the release 1.4
# database; the GDS merge is the release flow's
RCX_LAYOUT_DIR := $(RCX_BUILD)/layout
RCX_LAYOUT_DB := $(RCX_LAYOUT_DIR)/$(DESIGN).odb
RCX_LAYOUT_DEF := $(RCX_LAYOUT_DIR)/$(DESIGN).def
RCX_LAYOUT_GDS := $(RCX_LAYOUT_DIR)/$(DESIGN).gds
RCX_START_DB := $(CFR_LAYOUT_DB)

.PHONY: rcx-layout
rcx-layout: $(RCX_LAYOUT_GDS)

$(RCX_LAYOUT_DIR)/inputs.sha256: $(CFR_LAYOUT_GDS) $(RCX_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(RCX_START_DB) $(RCX_DIR)/eco.tcl $(FLOW_SETUP) flow/backend.tcl flow/trunk_access.tcl \
	    $(PNR_HOOKS) $(RCX_SDC_DIR)/*.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RCX_LAYOUT_DB): $(RCX_LAYOUT_DIR)/inputs.sha256
	@rm -f $@ $(RCX_LAYOUT_DEF) $(RCX_LAYOUT_GDS)
	STAGE_INPUT=$(RCX_START_DB) STAGE_OUTPUT=$(RCX_LAYOUT_DIR) DESIGN_SDC=$(RCX_FUNC_SDC) PNR_HOOKS=$(PNR_HOOKS) \
	    SRAM_MASTER=$(GRADE_SRAM) $(PNR) -exit $(RCX_DIR)/eco.tcl > $(RCX_LAYOUT_DIR)/eco.log 2>&1 \
	    || { tail -20 $(RCX_LAYOUT_DIR)/eco.log; exit 1; }
	cat $(RCX_LAYOUT_DIR)/eco_report.txt

$(RCX_LAYOUT_GDS): $(RCX_LAYOUT_DB) flow/gds.py
	@rm -f $@
	SRAM_MASTER=$(GRADE_SRAM) $(KLAYOUT) -zz -r flow/gds.py -rd input_def=$(RCX_LAYOUT_DEF) -rd output_gds=$@ \
	    > $(RCX_LAYOUT_DIR)/gds.log 2>&1 || (tail -5 $(RCX_LAYOUT_DIR)/gds.log; exit 1)
	grep '^gds:' $(RCX_LAYOUT_DIR)/gds.log

# netlist of the ECO layout
RCX_NETLIST := $(RCX_LAYOUT_DIR)/$(DESIGN)_final.v
.PHONY: rcx-netlist
rcx-netlist: $(RCX_NETLIST)
$(RCX_NETLIST): $(RCX_LAYOUT_GDS)
	STAGE_INPUT=$(RCX_LAYOUT_DB) STAGE_OUTPUT=$(RCX_LAYOUT_DIR) NETLIST_OUT=$@ SRAM_MASTER=$(GRADE_SRAM) \
	    $(PNR) -exit flow/write_netlist.tcl > $(RCX_LAYOUT_DIR)/write_netlist.log 2>&1

# the project's own checks on the ECO
# equivalence of the ECO netlist with the patched RTL, scan shift through
# every chain, the four-state check on the patched RTL, and the routed
# layout's rules, floorplan, pins, SRAM pin drivers, crossing bounds, skew and
# insertion delay; rcx-checks builds the netlist and layout first
RCX_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RCX_SRC)/design.json"))["files"]))')
RCX_SCAN_SHIFT_DIR ?= $(RCX_BUILD)/scan_shift
.PHONY: rcx-eqcheck rcx-scan-shift rcx-xcheck rcx-crossing-bounds rcx-sram-pins rcx-clock-skew rcx-checks-routed rcx-checks

rcx-eqcheck:
	$(MAKE) --no-print-directory -o $(RCX_NETLIST) eqcheck EQCHECK_NETLIST=$(RCX_NETLIST) EQCHECK_HINTS=$(RCX_SYNTH_DIR)/stages \
	    EQCHECK_DIR=$(shell readlink -f build)/eco/$(RCX)/eqcheck RTL_FILES="$(RCX_RTL_FILES)" SRAM_MASTER=$(GRADE_SRAM)

rcx-scan-shift:
	$(MAKE) --no-print-directory -o $(RCX_NETLIST) scan-shift SCAN_SHIFT_NETLIST=$(RCX_NETLIST) \
	    SCAN_SHIFT_DIR=$(RCX_SCAN_SHIFT_DIR) SRAM_MASTER=$(GRADE_SRAM)

rcx-xcheck: $(RCX_SOURCES) $(GRADE_XCHECK_TB)
	$(MAKE) --no-print-directory xcheck SRAM_MASTER=$(GRADE_SRAM) RTL_FILES="$(RCX_RTL_FILES)" \
	    XCHECK_DIR=$(RCX_BUILD)/xcheck XCHECK_TB=$(GRADE_XCHECK_TB)

rcx-crossing-bounds:
	@mkdir -p $(RCX_BUILD)/bounds
	status=0; \
	for mode in func shift; do \
	    BOUNDS_NETLIST=$(RCX_NETLIST) BOUNDS_SDC=$(RCX_SDC_DIR)/$(DESIGN)_$$mode.sdc SRAM_MASTER=$(GRADE_SRAM) \
	    BOUNDS_REPORT=$(RCX_BUILD)/bounds/$$mode.rpt $(STA) -no_init -no_splash -exit checks/crossing_bounds.tcl \
	        > $(RCX_BUILD)/bounds/$$mode.log 2>&1 || status=1; \
	    grep '^crossing bound:' $(RCX_BUILD)/bounds/$$mode.log; \
	    echo "$$mode: $$(tail -1 $(RCX_BUILD)/bounds/$$mode.log)"; \
	done; \
	exit $$status

rcx-sram-pins:
	$(PYTHON_EXE) checks/sram_pins.py $(RCX_LAYOUT_DEF) --master $(GRADE_SRAM)

rcx-clock-skew:
	SKEW_DB=$(RCX_LAYOUT_DB) SKEW_SDC=$(RCX_FUNC_SDC) SRAM_MASTER=$(GRADE_SRAM) \
	    $(PNR) -exit checks/clock_skew.tcl > $(RCX_BUILD)/clock_skew.log 2>&1; status=$$?; \
	grep '^clock_skew\|^  ' $(RCX_BUILD)/clock_skew.log; exit $$status

rcx-checks-routed: export FLOORPLAN_TARGETS = $(GRADE_FLOORPLAN_TARGETS)
rcx-checks-routed:
	export SRAM_MASTER=$(GRADE_SRAM); status=0; \
	$(PYTHON_EXE) checks/padding.py $(RCX_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/reserved_tracks.py $(RCX_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/clock_trunks.py $(RCX_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/floorplan.py --floorplan $(GRADE_BUILD)/layout/floorplan/floorplan.def $(RCX_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/pins.py $(RCX_LAYOUT_DEF) $(ROD_PIN_ABSTRACT) || status=1; \
	$(MAKE) --no-print-directory rcx-sram-pins || status=1; \
	$(MAKE) --no-print-directory rcx-crossing-bounds || status=1; \
	$(MAKE) --no-print-directory rcx-clock-skew || status=1; \
	exit $$status

rcx-checks: rcx-synth rcx-netlist
	status=0; \
	$(MAKE) --no-print-directory rcx-checks-routed || status=1; \
	$(MAKE) --no-print-directory rcx-scan-shift || status=1; \
	$(MAKE) --no-print-directory rcx-xcheck || status=1; \
	$(MAKE) --no-print-directory rcx-eqcheck || status=1; \
	exit $$status

# hand-off views of release 1.5, from the ECO database
RCX_VIEWS_DIR := $(RCX_BUILD)/views
.PHONY: rcx-views
rcx-views: $(RCX_LAYOUT_GDS)
	SRAM_MASTER=$(GRADE_SRAM) $(MAKE) --no-print-directory -o $(RCX_LAYOUT_GDS) views FINAL_DIR=$(RCX_LAYOUT_DIR) \
	    VIEWS_DIR=$(RCX_VIEWS_DIR) VIEW_SDC_DIR=$(RCX_SDC_DIR) READBACK_DIR=$(RCX_BUILD)/readback \
	    SRAM_MASTER=$(GRADE_SRAM)

# release 1.4's config reset sweep on release 1.5's sources
.PHONY: rcx-config-reset-test
rcx-config-reset-test: $(RCX_SOURCES)
	$(MAKE) --no-print-directory -o $(CFR_SOURCES) cfr-reset-test CFR_RESET_RTL=$(RCX_SRC)/rtl \
	    CFR_RESET_DIR=$(RCX_BUILD)/config_reset_sweep

# every run of the locked testbench on releases 1.4 and 1.5 with the port
# trace recorder bound in, compared edge by edge, outside CI
RCX_TRACE := $(RCX_BUILD)/trace
.PHONY: rcx-trace-compare
rcx-trace-compare: $(RCX_SOURCES) $(CFR_SOURCES) $(ROD_MODELS)
	$(RCX_DIR)/trace_check.sh $(RCX_TRACE) $(ROD_MODELS)

# the START and stream error reset tests, each also run on release 1.4, which must fail them
-include $(RCX_DIR)/reset_test.mk

# pictures of the ECO for the run record: the die, the start acknowledge and
# the register file resets
.PHONY: rcx-picture
rcx-picture:
	SRAM_MASTER=$(GRADE_SRAM) $(PYTHON_EXE) $(RCX_DIR)/picture.py $(CFR_LAYOUT_DEF) $(RCX_LAYOUT_DEF) \
	    --out $(RCX_BUILD)/pictures --width 1000
