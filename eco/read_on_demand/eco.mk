# release 1.3: port B of the grade's SRAMs reads on demand, a power ECO on the
# routed release 1.2 layout. the grade's sources are copied and patched in a
# folder of their own, so that releases 1.0, 1.1 and 1.2 still build from
# their files as they are. the grade's constraints serve unchanged
ROD := read_on_demand
ROD_DIR := eco/$(ROD)
ROD_BUILD := build/eco/$(ROD)
ROD_SRC := $(ROD_BUILD)/src
ROD_PATCHES := $(wildcard $(ROD_DIR)/*.patch)
ROD_SOURCES := $(ROD_SRC)/design.json
ROD_CONFIG := vdcm_edec_150_eco1

.PHONY: rod-sources
rod-sources: $(ROD_SOURCES)

$(ROD_BUILD)/sources.sha256: STAMP_INPUTS = $(ECO_FROZEN) $(ECO_PATCHES) $(GRADE_RTL) $(GRADE_DIR)/design.json $(ROD_PATCHES) $(ROD_DIR)/eco.mk
$(ROD_BUILD)/sources.sha256: STAMP_TEXT = read on demand sources

# patches apply in name order to a copy of the grade's sources
$(ROD_SOURCES): $(ROD_BUILD)/sources.sha256 $(GRADE_SOURCES)
	rm -rf $(ROD_SRC)
	mkdir -p $(ROD_SRC)/rtl
	cp $(GRADE_SRC)/rtl/*.sv $(ROD_SRC)/rtl/
	cp $(GRADE_DIR)/design.json $(ROD_SRC)/
	for patch in $(sort $(ROD_PATCHES)); do \
	    patch -p1 -s -d $(ROD_SRC) < $$patch || exit 1; \
	done
	@echo "$(ROD): patched sources in $(ROD_SRC)"

# synthesis of the patched RTL at the grade's clock, the sign-off's files.synth
ROD_SYNTH_DIR := $(ROD_BUILD)/synth
ROD_SYNTH_NETLIST := $(ROD_SYNTH_DIR)/$(DESIGN).v
ROD_SYNTH_OPTIONS = SYNTH_DIR=$(ROD_SYNTH_DIR) SYNTH_DESIGN_FILE=$(ROD_SRC)/design.json \
    SYNTH_SDC=$(GRADE_DIR)/constraints/$(DESIGN)_func.sdc SRAM_MASTER=$(GRADE_SRAM) SYNTH_SRAM=$(GRADE_SRAM) \
    SYNTH_INPUTS="$(ROD_SRC)/design.json $(sort $(wildcard $(ROD_SRC)/rtl/*.sv $(GRADE_DIR)/constraints/*.sdc))"

.PHONY: rod-synth
rod-synth: $(ROD_SOURCES)
	$(MAKE) --no-print-directory synth $(ROD_SYNTH_OPTIONS)

# layout
# the edits, repair, routing and fill run as one stage on the release 1.2
# database; the GDS merge is the release flow's
ROD_LAYOUT_DIR := $(ROD_BUILD)/layout
ROD_LAYOUT_DB := $(ROD_LAYOUT_DIR)/$(DESIGN).odb
ROD_LAYOUT_DEF := $(ROD_LAYOUT_DIR)/$(DESIGN).def
ROD_LAYOUT_GDS := $(ROD_LAYOUT_DIR)/$(DESIGN).gds
ROD_FUNC_SDC := $(GRADE_DIR)/constraints/$(DESIGN)_func.sdc
ROD_START_DB := $(GRADE_FINAL_DIR)/$(DESIGN).odb

.PHONY: rod-layout
rod-layout: $(ROD_LAYOUT_GDS)

$(ROD_LAYOUT_DIR)/inputs.sha256: $(GRADE_FINAL_GDS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ROD_START_DB) $(ROD_DIR)/eco.tcl $(FLOW_SETUP) flow/backend.tcl flow/trunk_access.tcl \
	    $(PNR_HOOKS) $(ROD_FUNC_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ROD_LAYOUT_DB): $(ROD_LAYOUT_DIR)/inputs.sha256
	@rm -f $@ $(ROD_LAYOUT_DEF) $(ROD_LAYOUT_GDS)
	STAGE_INPUT=$(ROD_START_DB) STAGE_OUTPUT=$(ROD_LAYOUT_DIR) DESIGN_SDC=$(ROD_FUNC_SDC) PNR_HOOKS=$(PNR_HOOKS) \
	    SRAM_MASTER=$(GRADE_SRAM) $(PNR) -exit $(ROD_DIR)/eco.tcl > $(ROD_LAYOUT_DIR)/eco.log 2>&1 \
	    || { tail -20 $(ROD_LAYOUT_DIR)/eco.log; exit 1; }
	cat $(ROD_LAYOUT_DIR)/eco_report.txt

$(ROD_LAYOUT_GDS): $(ROD_LAYOUT_DB) flow/gds.py
	@rm -f $@
	SRAM_MASTER=$(GRADE_SRAM) $(KLAYOUT) -zz -r flow/gds.py -rd input_def=$(ROD_LAYOUT_DEF) -rd output_gds=$@ \
	    > $(ROD_LAYOUT_DIR)/gds.log 2>&1 || (tail -5 $(ROD_LAYOUT_DIR)/gds.log; exit 1)
	grep '^gds:' $(ROD_LAYOUT_DIR)/gds.log

# netlist of the ECO layout
ROD_NETLIST := $(ROD_LAYOUT_DIR)/$(DESIGN)_final.v
.PHONY: rod-netlist
rod-netlist: $(ROD_NETLIST)
$(ROD_NETLIST): $(ROD_LAYOUT_GDS)
	STAGE_INPUT=$(ROD_LAYOUT_DB) STAGE_OUTPUT=$(ROD_LAYOUT_DIR) NETLIST_OUT=$@ SRAM_MASTER=$(GRADE_SRAM) \
	    $(PNR) -exit flow/write_netlist.tcl > $(ROD_LAYOUT_DIR)/write_netlist.log 2>&1

# the project's own checks on the ECO
# equivalence of the ECO netlist with the patched RTL, scan shift through
# every chain at the new lengths, the four-state check on the patched RTL,
# and the routed layout's rules, floorplan, pins, SRAM pin drivers, crossing
# bounds, skew and insertion delay. these take the built netlist and layout as
# they stand, so that a planted fault is checked without a rebuild;
# rod-checks builds them first
ROD_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROD_SRC)/design.json"))["files"]))')
ROD_SCAN_SHIFT_DIR ?= $(ROD_BUILD)/scan_shift
ROD_PIN_ABSTRACT ?= $(GRADE_VIEWS_DIR)/$(DESIGN).lef
.PHONY: rod-eqcheck rod-scan-shift rod-xcheck rod-crossing-bounds rod-sram-pins rod-clock-skew rod-checks-routed rod-checks

rod-eqcheck:
	$(MAKE) --no-print-directory -o $(ROD_NETLIST) eqcheck EQCHECK_NETLIST=$(ROD_NETLIST) EQCHECK_HINTS=$(ROD_SYNTH_DIR)/stages \
	    EQCHECK_DIR=$(shell readlink -f build)/eco/$(ROD)/eqcheck RTL_FILES="$(ROD_RTL_FILES)" SRAM_MASTER=$(GRADE_SRAM)

rod-scan-shift:
	$(MAKE) --no-print-directory -o $(ROD_NETLIST) scan-shift SCAN_SHIFT_NETLIST=$(ROD_NETLIST) \
	    SCAN_SHIFT_DIR=$(ROD_SCAN_SHIFT_DIR) SRAM_MASTER=$(GRADE_SRAM)

rod-xcheck: $(ROD_SOURCES) $(GRADE_XCHECK_TB)
	$(MAKE) --no-print-directory xcheck SRAM_MASTER=$(GRADE_SRAM) RTL_FILES="$(ROD_RTL_FILES)" \
	    XCHECK_DIR=$(ROD_BUILD)/xcheck XCHECK_TB=$(GRADE_XCHECK_TB)

rod-crossing-bounds:
	$(MAKE) --no-print-directory grade-crossing-bounds GRADE_EQCHECK_NETLIST=$(ROD_NETLIST) GRADE_BUILD=$(ROD_BUILD)

rod-sram-pins:
	$(PYTHON_EXE) checks/sram_pins.py $(ROD_LAYOUT_DEF) --master $(GRADE_SRAM)

rod-clock-skew:
	SKEW_DB=$(ROD_LAYOUT_DB) SKEW_SDC=$(ROD_FUNC_SDC) SRAM_MASTER=$(GRADE_SRAM) \
	    $(PNR) -exit checks/clock_skew.tcl > $(ROD_BUILD)/clock_skew.log 2>&1; status=$$?; \
	grep '^clock_skew\|^  ' $(ROD_BUILD)/clock_skew.log; exit $$status

rod-checks-routed: export FLOORPLAN_TARGETS = $(GRADE_FLOORPLAN_TARGETS)
rod-checks-routed:
	export SRAM_MASTER=$(GRADE_SRAM); status=0; \
	$(PYTHON_EXE) checks/padding.py $(ROD_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/reserved_tracks.py $(ROD_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/clock_trunks.py $(ROD_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/floorplan.py --floorplan $(GRADE_BUILD)/layout/floorplan/floorplan.def $(ROD_LAYOUT_DEF) || status=1; \
	$(PYTHON_EXE) checks/pins.py $(ROD_LAYOUT_DEF) $(ROD_PIN_ABSTRACT) || status=1; \
	$(MAKE) --no-print-directory rod-sram-pins || status=1; \
	$(MAKE) --no-print-directory rod-crossing-bounds || status=1; \
	$(MAKE) --no-print-directory rod-clock-skew || status=1; \
	exit $$status

rod-checks: rod-synth rod-netlist
	status=0; \
	$(MAKE) --no-print-directory rod-checks-routed || status=1; \
	$(MAKE) --no-print-directory rod-scan-shift || status=1; \
	$(MAKE) --no-print-directory rod-xcheck || status=1; \
	$(MAKE) --no-print-directory rod-fifo-test || status=1; \
	$(MAKE) --no-print-directory rod-eqcheck || status=1; \
	exit $$status

# hand-off views of release 1.3, from the ECO database
ROD_VIEWS_DIR := $(ROD_BUILD)/views
.PHONY: rod-views
rod-views: $(ROD_LAYOUT_GDS)
	SRAM_MASTER=$(GRADE_SRAM) $(MAKE) --no-print-directory -o $(ROD_LAYOUT_GDS) views FINAL_DIR=$(ROD_LAYOUT_DIR) \
	    VIEWS_DIR=$(ROD_VIEWS_DIR) VIEW_SDC_DIR=$(GRADE_DIR)/constraints READBACK_DIR=$(ROD_BUILD)/readback \
	    SRAM_MASTER=$(GRADE_SRAM)

# the synthesis share of the ECO's cell budget (see the ECO's run record)
.PHONY: rod-budget
rod-budget:
	python3 $(ROD_DIR)/budget.py $(GRADE_SYNTH_NETLIST) $(ROD_SYNTH_NETLIST)

# the FIFO unit test with its planted faults, and the port trace compare with
# the reads per word taken
-include $(ROD_DIR)/fifo.mk
-include $(ROD_DIR)/trace.mk

# pictures of the new cells for the run record: each FIFO zoomed, and the die
.PHONY: rod-picture
rod-picture:
	$(PYTHON_EXE) $(ROD_DIR)/picture.py $(GRADE_FINAL_DEF) $(ROD_LAYOUT_DEF) --out $(ROD_BUILD)/pictures --width 1000
