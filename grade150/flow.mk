# layout of the 150 MHz grade
# the release flow's stages, run in a folder of their own on the grade's
# netlist, constraints, 256x32 macros and floorplan. the netlist comes only
# from grade-synth, so the sub-make is told never to remake it.
GRADE_LAYOUT := $(GRADE_BUILD)/layout
GRADE_FUNC_SDC := $(GRADE_DIR)/constraints/$(DESIGN)_func.sdc
# the channels' clusters of bit window cells overflowed the global routes at
# the release's density of 0.60
GRADE_PLACE_DENSITY := 0.50
GRADE_FLOW_OPTIONS = FLOW_BUILD=$(GRADE_LAYOUT) DESIGN_NETLIST=$(GRADE_SYNTH_NETLIST) DESIGN_SDC=$(GRADE_FUNC_SDC) \
    SRAM_MASTER=$(GRADE_SRAM) PLACE_DENSITY=$(GRADE_PLACE_DENSITY) FLOORPLAN_SCRIPT=$(GRADE_DIR)/flow/floorplan.tcl FLOORPLAN_FILES=$(GRADE_DIR)/flow/pins.tsv \
    -o $(GRADE_SYNTH_NETLIST)
GRADE_FLOW = SRAM_MASTER=$(GRADE_SRAM) $(MAKE) --no-print-directory

.PHONY: grade-floorplan grade-place grade-cts grade-route grade-final grade-pins grade-pin-table

grade-floorplan grade-place grade-cts grade-route grade-final: grade-synth

grade-floorplan:
	$(GRADE_FLOW) floorplan $(GRADE_FLOW_OPTIONS)

grade-place:
	$(GRADE_FLOW) place $(GRADE_FLOW_OPTIONS)

grade-cts:
	$(GRADE_FLOW) cts $(GRADE_FLOW_OPTIONS)

grade-route:
	$(GRADE_FLOW) route $(GRADE_FLOW_OPTIONS)

grade-final:
	$(GRADE_FLOW) final $(GRADE_FLOW_OPTIONS)

# pins and outline against release 1.0's floorplan; GRADE_PIN_REFERENCE may
# name another DEF or a LEF abstract
GRADE_PIN_REFERENCE ?= $(BUILD)/floorplan/floorplan.def
grade-pins: grade-floorplan
	$(PYTHON_EXE) checks/pins.py $(GRADE_LAYOUT)/floorplan/floorplan.def $(GRADE_PIN_REFERENCE)

# the pin table is rewritten only by hand, from release 1.0's floorplan
grade-pin-table:
	$(PYTHON_EXE) $(GRADE_DIR)/flow/pin_table.py $(BUILD)/floorplan/floorplan.def -o $(GRADE_DIR)/flow/pins.tsv
