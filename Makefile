DESIGN := vdcm_edec
BUILD := build/$(DESIGN)
SHELL := /bin/bash

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
CROSSINGS_SDC := constraints/$(DESIGN)_crossings.sdc

# WINDOW_BITS left empty keeps the RTL default; a set value builds in a folder of its own
WINDOW_BITS ?=
WINDOW_DIR := $(if $(WINDOW_BITS),/window_$(WINDOW_BITS))

SYNTH_DIR := $(BUILD)/synth$(WINDOW_DIR)
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS := design.json $(RTL_FILES) $(FUNC_SDC) $(CROSSINGS_SDC)

EARLY_INPUT ?= $(SYNTH_NETLIST)

.PHONY: all synth eqcheck early FORCE
all: synth

# content stamps
# a stamp is rewritten only when the hash of its inputs changes, so stages
# rerun on edits and not on new dates
%.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo '$(STAMP_TEXT)'; sha256sum $(STAMP_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include eco/stream_error/eco.mk
include grade150/grade.mk
include eco/read_on_demand/eco.mk
include eco/config_reset/eco.mk
include eco/reset_crossing/eco.mk
-include grade150/flow.mk
-include grade150/checks.mk
-include proto/model.mk

synth: $(SYNTH_NETLIST)

eqcheck: $(EQCHECK_PASS)

early: $(EARLY_INPUT) $(FUNC_SDC) $(SHIFT_SDC) $(CROSSINGS_SDC)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_INPUT) --out build/signoff/early

# checks of the placed design
# unconstrained endpoints, SDC names that match nothing, illegal macros and
# unconnected supplies each stop the flow here
FLOW_CHECK_DIR := $(BUILD)/check_placed
PLACED_NETLIST := $(FLOW_CHECK_DIR)/$(DESIGN)_placed.v

.PHONY: flow-check ci
flow-check: $(PLACE_DB)
	@mkdir -p $(FLOW_CHECK_DIR)
	STAGE_INPUT=$(PLACE_DB) STAGE_OUTPUT=$(FLOW_CHECK_DIR) DESIGN_SDC=$(FUNC_SDC) \
	    $(PNR) -exit flow/check_placed.tcl > $(FLOW_CHECK_DIR)/check.log 2>&1 \
	    || { grep -E 'fault|findings|FLOW CHECK|Error' $(FLOW_CHECK_DIR)/check.log; exit 1; }
	@if grep -E 'WARNING STA-' $(FLOW_CHECK_DIR)/check.log; then echo "constraint warnings above"; exit 1; fi
	grep -E 'findings|macros:|supply faults|FLOW CHECK' $(FLOW_CHECK_DIR)/check.log

# continuous integration
# release 1.0 and the patched sources of release 1.1 on one side, the 150 MHz
# grade on another, and release 1.3's and release 1.4's patched sources on a
# third and a fourth, side by side: the function checks with mutants and
# coverage, the flow through placement with its checks, equivalence of the
# placed netlist, the early sign-off run on the placed DEF, and the
# four-state, lane and scan shift checks; for release 1.3 its FIFO unit test
# and the port B reads per word taken, for release 1.4 the config reset
# sweep, and for release 1.5 the START and stream error reset tests and the
# config reset sweep. every patched source folder is written first, so that
# the sides never write the same stamp
.PHONY: ci-releases ci-grade ci-rod ci-cfr ci-rcx
ci:
	$(MAKE) --no-print-directory eco-sources grade-sources rod-sources cfr-sources rcx-sources
	@mkdir -p build/ci
	status=0; \
	$(MAKE) --no-print-directory ci-releases > build/ci/releases.log 2>&1 & releases=$$!; \
	$(MAKE) --no-print-directory ci-grade > build/ci/grade.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory ci-rod > build/ci/rod.log 2>&1 & rod=$$!; \
	$(MAKE) --no-print-directory ci-cfr > build/ci/cfr.log 2>&1 & cfr=$$!; \
	$(MAKE) --no-print-directory ci-rcx > build/ci/rcx.log 2>&1 & rcx=$$!; \
	wait $$releases || { status=1; echo "releases: FAIL"; }; \
	wait $$grade || { status=1; echo "grade: FAIL"; }; \
	wait $$rod || { status=1; echo "release 1.3: FAIL"; }; \
	wait $$cfr || { status=1; echo "release 1.4: FAIL"; }; \
	wait $$rcx || { status=1; echo "release 1.5: FAIL"; }; \
	tail -n 25 build/ci/releases.log build/ci/grade.log build/ci/rod.log build/ci/cfr.log build/ci/rcx.log; \
	exit $$status

ci-releases:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_eco1
	$(MAKE) place flow-check checks-placed
	$(MAKE) eqcheck EQCHECK_NETLIST=$(PLACED_NETLIST)
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/place.def --out build/signoff/early_place
	$(MAKE) xcheck lane-test scan-shift

ci-grade:
	signoff run signoff/$(GRADE).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_150
	$(MAKE) grade-flow-check grade-checks-placed
	$(MAKE) grade-eqcheck GRADE_EQCHECK_NETLIST=$(GRADE_PLACED_NETLIST)
	$(MAKE) grade-crossing-bounds GRADE_EQCHECK_NETLIST=$(GRADE_PLACED_NETLIST)
	signoff run signoff/$(GRADE).toml --early $(GRADE_BUILD)/layout/place/place.def --out build/signoff/early_150
	$(MAKE) grade-xcheck grade-lane-test grade-scan-shift GRADE_SCAN_SHIFT_NETLIST=$(GRADE_PLACED_NETLIST)
	$(MAKE) grade-occupancy GRADE_MODELS=build/signoff/ci_150/bench/models.sv

# the sources are taken as written, so that this side checks no stamp that
# the grade's side checks too
ci-rod:
	signoff run signoff/$(ROD_CONFIG).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_150_eco1
	$(MAKE) -o $(ROD_SOURCES) -o $(GRADE_SOURCES) rod-fifo-test rod-rtl-faults
	$(MAKE) -o $(ROD_SOURCES) -o $(GRADE_SOURCES) rod-reads-per-take

# release 1.4: the function checks, the config reset sweep, which release 1.3
# must fail, and the whole-picture rate miss of signoff/pending
ci-cfr:
	signoff run signoff/$(CFR_CONFIG).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_150_eco2
	$(MAKE) -o $(CFR_SOURCES) -o $(ROD_SOURCES) cfr-reset-test cfr-reset-before
	$(MAKE) picture-rate-heavy-listed

# release 1.5: the function checks, the START and stream error reset tests,
# which release 1.4 must fail, and release 1.4's config reset sweep
ci-rcx:
	signoff run signoff/$(RCX_CONFIG).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_150_eco3
	$(MAKE) -o $(RCX_SOURCES) -o $(CFR_SOURCES) rcx-reset-tests
	$(MAKE) -o $(RCX_SOURCES) rcx-config-reset-test

# sign-off
# rebuilds release 1.0 from the committed files to GDS, release 1.1 by its ECO
# on that database, the 150 MHz grade from its own RTL, release 1.3 by its
# ECO on the grade's database, release 1.4 by its ECO on release 1.3's, and
# release 1.5 by its ECO on release 1.4's;
# renews the IR-drop feed points from the final DEFs, writes every release's
# views, and runs the checks of each routed layout, the six sign-off
# configurations side by side, the project's own scripts on each final
# netlist, the port trace compares of releases 1.2 and 1.3 and of releases
# 1.3 and 1.4 and of releases 1.4 and 1.5, the config reset sweep of
# releases 1.4 and 1.5, which release 1.3 must fail, and the START and stream
# error reset tests of release 1.5, which release 1.4 must fail
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN)_final.v
.PHONY: signoff power-sources final-netlist

power-sources: $(FINAL_GDS)
	$(PYTHON_EXE) flow/power_sources.py $(FINAL_DEF) signoff/$(DESIGN).power.toml
	@git diff --quiet -- signoff/$(DESIGN).power.toml || echo "note: the feed points changed; commit signoff/$(DESIGN).power.toml"

final-netlist: $(FINAL_GDS)
	STAGE_INPUT=$(FINAL_DIR)/$(DESIGN).odb STAGE_OUTPUT=$(FINAL_DIR) NETLIST_OUT=$(FINAL_NETLIST) \
	    $(PNR) -exit flow/write_netlist.tcl > $(FINAL_DIR)/write_netlist.log 2>&1

# the release bars by default. a release compares its figures with runs/signoff.csv,
# which is renewed in a run of its own: SIGNOFF_OPTIONS=--record, or --record
# with --only on the checks whose figures are recorded
SIGNOFF_OPTIONS ?= --release
SIGNOFF_JOBS ?= 4
SIGNOFF_CONFIGS := $(DESIGN) $(DESIGN)_eco1 $(GRADE) $(ROD_CONFIG) $(CFR_CONFIG) $(RCX_CONFIG)
signoff: power-sources final-netlist eco views eco-synth eco-netlist eco-views grade-power-sources grade-netlist grade-views \
    rod-synth rod-netlist rod-views cfr-synth cfr-netlist cfr-views rcx-synth rcx-netlist rcx-views
	mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory checks-routed || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory rod-checks || status=1; \
	$(MAKE) --no-print-directory cfr-checks || status=1; \
	$(MAKE) --no-print-directory rcx-checks || status=1; \
	pids=; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out build/signoff/$$config \
	        > build/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 1 $(foreach config,$(SIGNOFF_CONFIGS),build/signoff/$(config).log); \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory xcheck lane-test || status=1; \
	$(MAKE) --no-print-directory grade-occupancy GRADE_MODELS=build/signoff/$(GRADE)/bench/models.sv || status=1; \
	$(MAKE) --no-print-directory rod-trace-compare || status=1; \
	$(MAKE) --no-print-directory cfr-trace-compare || status=1; \
	$(MAKE) --no-print-directory cfr-reset-test cfr-reset-before || status=1; \
	$(MAKE) --no-print-directory rcx-trace-compare || status=1; \
	$(MAKE) --no-print-directory rcx-reset-tests rcx-config-reset-test || status=1; \
	exit $$status

# hand-off views
# the GDS and DEF of the final layout; netlist, LEF abstract, Liberty timing
# models and SPEF at the slow, typical and fast corners, each corner in a
# session of its own; constraints of each mode at each corner that read without
# the sign-off command; the pin order by edge; the report of the three
# manufacturability checks
VIEWS_DIR := $(BUILD)/views
VIEW_SDC_DIR := constraints
.PHONY: views
views: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $(FINAL_GDS) $(FINAL_DEF) $(VIEWS_DIR)/
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner VIEW_DEF=$(FINAL_DEF) STAGE_OUTPUT=$(VIEWS_DIR) \
	    $(OPENROAD) -threads 4 -exit flow/view_parasitics.tcl > $(VIEWS_DIR)/parasitics_$$corner.log 2>&1 \
	        || { tail -5 $(VIEWS_DIR)/parasitics_$$corner.log; exit 1; }; \
	    for mode in func shift; do \
	        VIEW_CORNER=$$corner VIEW_DEF=$(FINAL_DEF) VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_$$corner.spef \
	        VIEW_MODE_SDC=$(VIEW_SDC_DIR)/$(DESIGN)_$$mode.sdc VIEW_SDC_OUT=$(VIEWS_DIR)/$(DESIGN)_$${mode}_$$corner.sdc \
	        $(OPENROAD) -threads 4 -exit flow/view_sdc.tcl > $(VIEWS_DIR)/sdc_$${mode}_$$corner.log 2>&1 \
	            || { tail -5 $(VIEWS_DIR)/sdc_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	    grep -v set_driving_cell $(VIEWS_DIR)/$(DESIGN)_func_$$corner.sdc > $(VIEWS_DIR)/$(DESIGN)_model_$$corner.sdc; \
	    VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS_DIR)/$(DESIGN)_model_$$corner.sdc STAGE_INPUT=$(FINAL_DIR)/$(DESIGN).odb \
	    STAGE_OUTPUT=$(VIEWS_DIR) PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit flow/views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 \
	        || { tail -5 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	STAGE_INPUT=$(FINAL_DIR)/$(DESIGN).odb STAGE_OUTPUT=$(VIEWS_DIR) \
	    $(PNR) -exit flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	    || { tail -5 $(VIEWS_DIR)/abstract.log; exit 1; }
	$(PYTHON_EXE) checks/abstract.py $(VIEWS_DIR)/$(DESIGN).lef $(FINAL_DEF)
	$(PYTHON_EXE) flow/pin_order.py $(FINAL_DEF) $(VIEWS_DIR)/$(DESIGN)_pin_order.cfg
	{ $(PYTHON_EXE) checks/clock_trunks.py $(FINAL_DEF); $(PYTHON_EXE) checks/padding.py $(FINAL_DEF); \
	  $(PYTHON_EXE) checks/reserved_tracks.py $(FINAL_DEF); } > $(VIEWS_DIR)/$(DESIGN)_rules.txt 2>&1 \
	    || { cat $(VIEWS_DIR)/$(DESIGN)_rules.txt; exit 1; }
	$(MAKE) --no-print-directory views-readback
	ls $(VIEWS_DIR)

# read-back of the hand-off views
# every mode and corner in a timing session of its own that reads only the
# kit's Liberty, the netlist, the corner's SPEF and the mode's constraints
STA ?= sta
READBACK_DIR := $(BUILD)/readback
READBACK_RUNS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(mode)_$(corner)))

.PHONY: views-readback
views-readback:
	@mkdir -p $(READBACK_DIR)
	rm -f $(READBACK_DIR)/*
	for run in $(READBACK_RUNS); do \
	    VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$${run%_*} VIEW_CORNER=$${run#*_} READBACK_OUT=$(READBACK_DIR)/$$run \
	    $(STA) -no_init -no_splash -threads 4 -exit flow/readback.tcl > $(READBACK_DIR)/$$run.log 2>&1 \
	        || { tail -5 $(READBACK_DIR)/$$run.log; exit 1; }; \
	    tail -1 $(READBACK_DIR)/$$run.log; \
	done
	{ printf '%-6s %-5s %8s %8s\n' mode corner setup hold; \
	  cat $(foreach run,$(READBACK_RUNS),$(READBACK_DIR)/$(run).slack); } > $(VIEWS_DIR)/$(DESIGN)_readback.txt
	{ printf '%-6s %-5s %-9s %-6s %6s %8s %8s\n' mode corner interface ports budget setup hold; \
	  cat $(foreach run,$(READBACK_RUNS),$(READBACK_DIR)/$(run).ports); echo; \
	  printf '%-5s %-8s %-18s %4s %8s %8s\n' corner clock sinks pins least most; \
	  cat $(foreach corner,slow typ fast,$(READBACK_DIR)/func_$(corner).latency); } > $(VIEWS_DIR)/$(DESIGN)_port_timing.txt
	cat $(VIEWS_DIR)/$(DESIGN)_readback.txt
