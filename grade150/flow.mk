# layout of the 150 MHz grade
# the release flow's stages, run in a folder of their own on the grade's
# netlist, constraints, 256x32 macros and floorplan. the netlist comes only
# from grade-synth, so the sub-make is told never to remake it.
GRADE_LAYOUT := $(GRADE_BUILD)/layout
GRADE_FUNC_SDC := $(GRADE_DIR)/constraints/$(DESIGN)_func.sdc
# the channels' clusters of bit window cells overflowed the global routes at
# the release's density of 0.60
GRADE_PLACE_DENSITY := 0.50
# the clock trees take buffers alone: with inverters an sg13g2_inv_4 of the
# core tree left two Metal2 jogs between its pins' stacks
GRADE_TREE_CELLS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
GRADE_FLOW_OPTIONS = FLOW_BUILD=$(GRADE_LAYOUT) TREE_CELLS="$(GRADE_TREE_CELLS)" DESIGN_NETLIST=$(GRADE_SYNTH_NETLIST) DESIGN_SDC=$(GRADE_FUNC_SDC) \
    SRAM_MASTER=$(GRADE_SRAM) PLACE_DENSITY=$(GRADE_PLACE_DENSITY) FLOORPLAN_SCRIPT=$(GRADE_DIR)/flow/floorplan.tcl FLOORPLAN_FILES=$(GRADE_DIR)/flow/pins.tsv \
    -o $(GRADE_SYNTH_NETLIST)
# the grid stage draws release 1.0's supply pins from the table, which is
# hashed into the stage's input stamp with the script. placement keeps its
# repair off the SRAM read data nets.
GRADE_SUPPLY_PINS := $(GRADE_DIR)/flow/supply_pins.tcl
GRADE_FLOW = SRAM_MASTER=$(GRADE_SRAM) SUPPLY_PIN_SCRIPT=$(GRADE_SUPPLY_PINS) KEEP_READ_DATA=1 $(MAKE) --no-print-directory
$(GRADE_LAYOUT)/pdn/inputs.sha256: $(GRADE_SUPPLY_PINS) $(GRADE_DIR)/flow/supply_pins.tsv

# floorplan targets
# the frozen outline holds the eight 256x32 macros (702.83 x 137.0 um) and
# release 1.0's frozen cell area of 458,738 um2, which the floorplan script
# gives as 38.4% of the core less the keep-out. the channels are the script's
# 355 and 390 um, and the rows snap up to whole rows, so each takes the
# release's 20 um either side.
GRADE_FLOORPLAN_TARGETS := --utilization 38.4 --channel-a 335 375 --channel-b 370 410
grade-checks-placed grade-checks-routed: export FLOORPLAN_TARGETS = $(GRADE_FLOORPLAN_TARGETS)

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

# the pin tables are rewritten only by hand, from release 1.0's floorplan and
# grid
grade-pin-table:
	$(PYTHON_EXE) $(GRADE_DIR)/flow/pin_table.py $(BUILD)/floorplan/floorplan.def -o $(GRADE_DIR)/flow/pins.tsv
	$(PYTHON_EXE) $(GRADE_DIR)/flow/pin_table.py --supply $(BUILD)/pdn/pdn.def -o $(GRADE_DIR)/flow/supply_pins.tsv
