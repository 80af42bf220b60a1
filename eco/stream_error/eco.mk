# release 1.1: STATUS.STREAM_ERROR and REVISION, an ECO on the release 1.0 layout
# the frozen sources are copied and patched in a folder of their own, so that
# release 1.0 still builds from rtl/, tb/ and constraints/ as they are. the
# patched stream generator writes the testbench's cases with reserved headers
ECO := stream_error
ECO_DIR := eco/$(ECO)
ECO_BUILD := build/eco/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard $(ECO_DIR)/*.patch)
ECO_FROZEN := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.py constraints/*.sdc model/*.py)
ECO_SOURCES := $(ECO_SRC)/design.json

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

$(ECO_BUILD)/sources.sha256: STAMP_INPUTS = $(ECO_FROZEN) $(ECO_PATCHES) $(ECO_DIR)/eco.mk
$(ECO_BUILD)/sources.sha256: STAMP_TEXT = sources

# patches apply in name order; each copy starts from the frozen files
$(ECO_SOURCES): $(ECO_BUILD)/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model constraints design.json $(ECO_SRC)/
	for patch in $(sort $(ECO_PATCHES)); do \
	    patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	rm -rf $(ECO_BUILD)/cases
	python3 $(ECO_SRC)/model/streamgen.py --errors --out $(ECO_BUILD)/cases
	@echo "$(ECO): patched sources in $(ECO_SRC), the testbench's stream error cases in $(ECO_BUILD)/cases"

# synthesis of the patched RTL, the sign-off's files.synth
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_SYNTH_OPTIONS = SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_DESIGN_FILE=$(ECO_SRC)/design.json \
    SYNTH_SDC=$(ECO_SRC)/constraints/$(DESIGN)_func.sdc \
    SYNTH_INPUTS="$(ECO_SRC)/design.json $(sort $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/constraints/*.sdc))"

.PHONY: eco-synth
eco-synth: $(ECO_SOURCES)
	$(MAKE) --no-print-directory synth $(ECO_SYNTH_OPTIONS)

# layout
# the edits, repair, routing and fill run as one stage on the release 1.0
# database; the GDS merge is the release flow's
ECO_LAYOUT_DIR := $(ECO_BUILD)/layout
ECO_LAYOUT_DB := $(ECO_LAYOUT_DIR)/$(DESIGN).odb
ECO_LAYOUT_DEF := $(ECO_LAYOUT_DIR)/$(DESIGN).def
ECO_LAYOUT_GDS := $(ECO_LAYOUT_DIR)/$(DESIGN).gds
ECO_FUNC_SDC := $(ECO_SRC)/constraints/$(DESIGN)_func.sdc

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT_GDS)

$(ECO_LAYOUT_DIR)/inputs.sha256: $(FINAL_GDS) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(FINAL_DIR)/$(DESIGN).odb $(ECO_DIR)/eco.tcl $(FLOW_SETUP) flow/backend.tcl flow/trunk_access.tcl \
	    $(PNR_HOOKS) $(ECO_SRC)/constraints/*.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT_DB): $(ECO_LAYOUT_DIR)/inputs.sha256
	@rm -f $@ $(ECO_LAYOUT_DEF) $(ECO_LAYOUT_GDS)
	STAGE_INPUT=$(FINAL_DIR)/$(DESIGN).odb STAGE_OUTPUT=$(ECO_LAYOUT_DIR) DESIGN_SDC=$(ECO_FUNC_SDC) PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -exit $(ECO_DIR)/eco.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	cat $(ECO_LAYOUT_DIR)/eco_report.txt

$(ECO_LAYOUT_GDS): $(ECO_LAYOUT_DB) flow/gds.py
	@rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd input_def=$(ECO_LAYOUT_DEF) -rd output_gds=$@ > $(ECO_LAYOUT_DIR)/gds.log 2>&1 \
	    || (tail -5 $(ECO_LAYOUT_DIR)/gds.log; exit 1)
	grep '^gds:' $(ECO_LAYOUT_DIR)/gds.log

# netlist of the ECO layout
ECO_NETLIST := $(ECO_LAYOUT_DIR)/$(DESIGN)_final.v
.PHONY: eco-netlist
eco-netlist: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_LAYOUT_GDS)
	STAGE_INPUT=$(ECO_LAYOUT_DB) STAGE_OUTPUT=$(ECO_LAYOUT_DIR) NETLIST_OUT=$@ \
	    $(PNR) -exit flow/write_netlist.tcl > $(ECO_LAYOUT_DIR)/write_netlist.log 2>&1

# the project's own checks on the ECO
# equivalence of the ECO netlist with the patched RTL, scan shift through
# every chain at the new lengths, the four-state check on the patched RTL,
# and the routed layout's rules, floorplan, skew and insertion delay
ECO_EQCHECK_DIR ?= $(shell readlink -f build)/eco/$(ECO)/eqcheck
ECO_SCAN_SHIFT_DIR ?= $(ECO_BUILD)/scan_shift
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
.PHONY: eco-eqcheck eco-scan-shift eco-xcheck eco-checks-routed eco-checks
# these take the built netlist and layout as they stand, so that a planted
# fault is checked without a rebuild; eco-checks builds them first
eco-eqcheck:
	$(MAKE) --no-print-directory -o $(ECO_NETLIST) eqcheck EQCHECK_NETLIST=$(ECO_NETLIST) EQCHECK_HINTS=$(ECO_SYNTH_DIR)/stages \
	    EQCHECK_DIR=$(ECO_EQCHECK_DIR) RTL_FILES="$(ECO_RTL_FILES)"

eco-scan-shift:
	$(MAKE) --no-print-directory -o $(ECO_NETLIST) scan-shift SCAN_SHIFT_NETLIST=$(ECO_NETLIST) SCAN_SHIFT_DIR=$(ECO_SCAN_SHIFT_DIR)

eco-xcheck:
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(ECO_RTL_FILES)" XCHECK_DIR=$(ECO_BUILD)/xcheck

eco-checks-routed:
	status=0; \
	$(PYTHON_EXE) checks/padding.py $(ECO_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/reserved_tracks.py $(ECO_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/clock_trunks.py $(ECO_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/floorplan.py --floorplan $(FLOW_BUILD)/floorplan/floorplan.def $(ECO_LAYOUT_DEF) || status=1; \
	SKEW_DB=$(ECO_LAYOUT_DB) SKEW_SDC=$(ECO_FUNC_SDC) $(PNR) -exit checks/clock_skew.tcl > $(ECO_LAYOUT_DIR)/clock_skew.log 2>&1 \
	    || status=1; \
	grep '^clock_skew\|^  ' $(ECO_LAYOUT_DIR)/clock_skew.log; \
	exit $$status

eco-checks: eco-synth eco-netlist
	status=0; \
	$(MAKE) --no-print-directory eco-checks-routed || status=1; \
	$(MAKE) --no-print-directory eco-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco-xcheck || status=1; \
	$(MAKE) --no-print-directory eco-eqcheck || status=1; \
	exit $$status

# hand-off views of release 1.1, from the ECO database
# the release views' recipe runs on the ECO layout, which it takes as built
ECO_VIEWS_DIR := $(ECO_BUILD)/views
.PHONY: eco-views
eco-views: $(ECO_LAYOUT_GDS)
	$(MAKE) --no-print-directory -o $(ECO_LAYOUT_GDS) views FINAL_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	    VIEW_SDC_DIR=$(ECO_SRC)/constraints READBACK_DIR=$(ECO_BUILD)/readback

# pictures of the new cells for the run record: each side zoomed, and the die
.PHONY: eco-picture
eco-picture:
	$(PYTHON_EXE) $(ECO_DIR)/picture.py $(FINAL_DEF) $(ECO_LAYOUT_DEF) --out $(ECO_BUILD)/pictures --width 1000

# the synthesis share of the ECO's cell budget (see the ECO's run record)
.PHONY: eco-budget
eco-budget:
	python3 $(ECO_DIR)/budget.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)

# the testbench on an RTL copy with no fault and on copies with deliberate
# faults, outside CI: twelve builds of about a minute each. RTL_FAULT_MODELS
# is the model file of a sign-off bench run on the release 1.1 configuration,
# which make ci leaves
RTL_FAULT_MODELS ?= build/signoff/ci_eco1/bench/models.sv
.PHONY: eco-rtl-faults
eco-rtl-faults: $(ECO_SOURCES)
	$(ECO_DIR)/rtl_faults.sh $(ECO_BUILD)/rtl_faults $(RTL_FAULT_MODELS)

# every run of the testbench on the patched sources at the 150 MHz grade's
# clocks, at its core clock with the rated link, and at the rated clocks,
# outside CI. a failing run is a result here, not an error
.PHONY: eco-bench-trial
eco-bench-trial: $(ECO_SOURCES)
	$(ECO_DIR)/bench_trial.sh $(ECO_BUILD)/bench_trial $(RTL_FAULT_MODELS)
