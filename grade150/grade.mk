# release 1.2: the 150 MHz grade vdcm_edec_150, a new implementation of
# release 1.1 from RTL. its sources are release 1.1's patched RTL with the
# grade's own modules laid over it, in a folder of their own, so that releases
# 1.0 and 1.1 still build from rtl/ and eco/ as they are
GRADE := vdcm_edec_150
GRADE_DIR := grade150
GRADE_BUILD := build/grade150
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
GRADE_RTL := $(sort $(wildcard $(GRADE_DIR)/rtl/*.sv))
GRADE_SOURCES := $(GRADE_SRC)/rtl/vdcm_edec.sv

.PHONY: grade-sources
grade-sources: $(GRADE_SOURCES)

$(GRADE_BUILD)/sources.sha256: STAMP_INPUTS = $(ECO_FROZEN) $(ECO_PATCHES) $(GRADE_RTL) $(GRADE_DIR)/grade.mk
$(GRADE_BUILD)/sources.sha256: STAMP_TEXT = grade sources

# the 512x32 wrapper gives way to the grade's 256x32 one
$(GRADE_SOURCES): $(GRADE_BUILD)/sources.sha256 $(ECO_SOURCES)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/rtl
	cp $(ECO_SRC)/rtl/*.sv $(GRADE_SRC)/rtl/
	rm $(GRADE_SRC)/rtl/sram_2p_512x32.sv
	cp $(GRADE_RTL) $(GRADE_SRC)/rtl/
	@echo "$(GRADE): sources in $(GRADE_SRC)"

# synthesis at the grade's clock
GRADE_SYNTH_DIR := $(GRADE_BUILD)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/$(DESIGN).v
GRADE_SYNTH_OPTIONS = SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_DESIGN_FILE=$(GRADE_DIR)/design.json \
    SYNTH_SDC=$(GRADE_DIR)/constraints/$(DESIGN)_func.sdc SRAM_MASTER=$(GRADE_SRAM) SYNTH_SRAM=$(GRADE_SRAM) \
    SYNTH_INPUTS="$(GRADE_DIR)/design.json $(sort $(wildcard $(GRADE_SRC)/rtl/*.sv $(GRADE_DIR)/constraints/*.sdc))"

.PHONY: grade-synth
grade-synth: $(GRADE_SOURCES)
	$(MAKE) --no-print-directory synth $(GRADE_SYNTH_OPTIONS)

# four-state check on the grade's RTL
# the testbench is release 1.0's, copied with the grade's clock periods
GRADE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DIR)/design.json"))["files"]))')
GRADE_XCHECK_TB := $(GRADE_BUILD)/tb/xcheck_tb.sv

$(GRADE_XCHECK_TB): tb/xcheck_tb.sv $(GRADE_DIR)/grade.mk
	@mkdir -p $(@D)
	sed -e 's/CORE_PERIOD = 8.695;/CORE_PERIOD = 6.666;/' -e 's/LINK_PERIOD = 10.416;/LINK_PERIOD = 8.333;/' $< > $@
	grep -q 'CORE_PERIOD = 6.666;' $@ && grep -q 'LINK_PERIOD = 8.333;' $@

.PHONY: grade-xcheck
grade-xcheck: $(GRADE_SOURCES) $(GRADE_XCHECK_TB)
	$(MAKE) --no-print-directory xcheck SRAM_MASTER=$(GRADE_SRAM) RTL_FILES="$(GRADE_RTL_FILES)" \
	    XCHECK_DIR=$(GRADE_BUILD)/xcheck XCHECK_TB=$(GRADE_XCHECK_TB)

# lane unit test on the grade's lanes at 96, 128 and 160 bits
.PHONY: grade-lane-test
grade-lane-test: $(GRADE_SOURCES)
	$(MAKE) --no-print-directory lane-test LANE_TEST_RTL=$(GRADE_SRC)/rtl LANE_TEST_DIR=$(GRADE_BUILD)/lane_test

# the grade's final layout and netlist
# the layout targets are in grade150/flow.mk
GRADE_FINAL_DIR := $(GRADE_BUILD)/layout/final
GRADE_FINAL_DEF := $(GRADE_FINAL_DIR)/$(DESIGN).def
GRADE_FINAL_GDS := $(GRADE_FINAL_DIR)/$(DESIGN).gds
GRADE_FINAL_NETLIST := $(GRADE_FINAL_DIR)/$(DESIGN)_final.v
GRADE_PLACED_NETLIST := $(GRADE_BUILD)/layout/check_placed/$(DESIGN)_placed.v

# the flow's own stamps decide whether the layout is built again, so the GDS
# is new only when a stage ran. inside the grade's own flow the release
# flow's rule makes the file
ifneq ($(FLOW_BUILD),$(GRADE_BUILD)/layout)
$(GRADE_FINAL_GDS): grade-synth FORCE
	$(GRADE_FLOW) final $(GRADE_FLOW_OPTIONS)
endif

.PHONY: grade-netlist
grade-netlist: $(GRADE_FINAL_NETLIST)
$(GRADE_FINAL_NETLIST): $(GRADE_FINAL_GDS)
	STAGE_INPUT=$(GRADE_FINAL_DIR)/$(DESIGN).odb STAGE_OUTPUT=$(GRADE_FINAL_DIR) NETLIST_OUT=$@ SRAM_MASTER=$(GRADE_SRAM) \
	    $(PNR) -exit flow/write_netlist.tcl > $(GRADE_FINAL_DIR)/write_netlist.log 2>&1

# the grade's own checks
# these take the built netlist and layout as they stand, so that a planted
# fault is checked without a rebuild; grade-checks builds them first
GRADE_EQCHECK_NETLIST ?= $(GRADE_FINAL_NETLIST)
GRADE_SCAN_SHIFT_NETLIST ?= $(GRADE_FINAL_NETLIST)
GRADE_PIN_ABSTRACT ?= $(ECO_VIEWS_DIR)/$(DESIGN).lef
.PHONY: grade-eqcheck grade-scan-shift grade-checks-routed grade-crossing-bounds grade-sram-pins grade-checks

grade-eqcheck:
	$(MAKE) --no-print-directory -o $(GRADE_EQCHECK_NETLIST) eqcheck EQCHECK_NETLIST=$(GRADE_EQCHECK_NETLIST) \
	    EQCHECK_HINTS=$(GRADE_SYNTH_DIR)/stages EQCHECK_DIR=$(shell readlink -f build)/grade150/eqcheck \
	    RTL_FILES="$(GRADE_RTL_FILES)" SRAM_MASTER=$(GRADE_SRAM)

grade-scan-shift:
	$(MAKE) --no-print-directory -o $(GRADE_SCAN_SHIFT_NETLIST) scan-shift SCAN_SHIFT_NETLIST=$(GRADE_SCAN_SHIFT_NETLIST) \
	    SCAN_SHIFT_DIR=$(GRADE_BUILD)/scan_shift SRAM_MASTER=$(GRADE_SRAM)

# every max-delay bound one period of its capturing clock, in both modes
grade-crossing-bounds:
	@mkdir -p $(GRADE_BUILD)/bounds
	status=0; \
	for mode in func shift; do \
	    BOUNDS_NETLIST=$(GRADE_EQCHECK_NETLIST) BOUNDS_SDC=$(GRADE_DIR)/constraints/$(DESIGN)_$$mode.sdc SRAM_MASTER=$(GRADE_SRAM) \
	    BOUNDS_REPORT=$(GRADE_BUILD)/bounds/$$mode.rpt $(STA) -no_init -no_splash -exit checks/crossing_bounds.tcl \
	        > $(GRADE_BUILD)/bounds/$$mode.log 2>&1 || status=1; \
	    grep '^crossing bound:' $(GRADE_BUILD)/bounds/$$mode.log; \
	    echo "$$mode: $$(tail -1 $(GRADE_BUILD)/bounds/$$mode.log)"; \
	done; \
	exit $$status

grade-sram-pins:
	$(PYTHON_EXE) checks/sram_pins.py $(GRADE_FINAL_DEF) --master $(GRADE_SRAM)

grade-checks-routed:
	export SRAM_MASTER=$(GRADE_SRAM); status=0; \
	$(PYTHON_EXE) checks/padding.py $(GRADE_FINAL_DEF) || status=1; \
	$(PYTHON_EXE) checks/reserved_tracks.py $(GRADE_FINAL_DEF) || status=1; \
	$(PYTHON_EXE) checks/clock_trunks.py $(GRADE_FINAL_DEF) || status=1; \
	$(PYTHON_EXE) checks/floorplan.py --floorplan $(GRADE_BUILD)/layout/floorplan/floorplan.def $(GRADE_FINAL_DEF) || status=1; \
	$(PYTHON_EXE) checks/pins.py $(GRADE_FINAL_DEF) $(GRADE_PIN_ABSTRACT) || status=1; \
	$(MAKE) --no-print-directory grade-sram-pins || status=1; \
	$(MAKE) --no-print-directory grade-crossing-bounds || status=1; \
	$(MAKE) --no-print-directory grade-clock-skew || status=1; \
	exit $$status

# skew and insertion delay per clock at the slow corner, on extracted wires
.PHONY: grade-clock-skew
grade-clock-skew:
	SKEW_DB=$(GRADE_FINAL_DIR)/$(DESIGN).odb SKEW_SDC=$(GRADE_DIR)/constraints/$(DESIGN)_func.sdc SRAM_MASTER=$(GRADE_SRAM) \
	    $(PNR) -exit checks/clock_skew.tcl > $(GRADE_BUILD)/clock_skew.log 2>&1; status=$$?; \
	grep '^clock_skew\|^  ' $(GRADE_BUILD)/clock_skew.log; exit $$status

grade-checks: grade-netlist
	status=0; \
	$(MAKE) --no-print-directory grade-checks-routed || status=1; \
	$(MAKE) --no-print-directory grade-scan-shift || status=1; \
	$(MAKE) --no-print-directory grade-xcheck || status=1; \
	$(MAKE) --no-print-directory grade-lane-test || status=1; \
	$(MAKE) --no-print-directory grade-eqcheck || status=1; \
	exit $$status

# hand-off views of release 1.2
GRADE_VIEWS_DIR := $(GRADE_BUILD)/views
.PHONY: grade-views grade-power-sources
grade-views: $(GRADE_FINAL_GDS)
	SRAM_MASTER=$(GRADE_SRAM) $(MAKE) --no-print-directory -o $(GRADE_FINAL_GDS) views FINAL_DIR=$(GRADE_FINAL_DIR) \
	    VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEW_SDC_DIR=$(GRADE_DIR)/constraints READBACK_DIR=$(GRADE_BUILD)/readback \
	    SRAM_MASTER=$(GRADE_SRAM)

# IR-drop feed points of the grade's layout
grade-power-sources: $(GRADE_FINAL_GDS)
	$(PYTHON_EXE) flow/power_sources.py $(GRADE_FINAL_DEF) signoff/$(GRADE).power.toml
	@git diff --quiet -- signoff/$(GRADE).power.toml || echo "note: the feed points changed; commit signoff/$(GRADE).power.toml"

# checks of the grade's placed design, as make ci runs them
.PHONY: grade-flow-check grade-checks-placed
grade-flow-check: grade-place
	$(GRADE_FLOW) flow-check $(GRADE_FLOW_OPTIONS) FLOW_CHECK_DIR=$(GRADE_BUILD)/layout/check_placed FUNC_SDC=$(GRADE_FUNC_SDC)

grade-checks-placed: grade-place
	$(GRADE_FLOW) checks-placed $(GRADE_FLOW_OPTIONS)
