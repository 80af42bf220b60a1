# floorplan, power grid, scan, placement, clock tree, routing, GDS and ECO of vdcm_edec
# PNR, the place-and-route command, comes from tools/tools.mk.
-include tools/tools.mk

DESIGN_NETLIST ?= build/vdcm_edec/synth/vdcm_edec.v
DESIGN_SDC ?= constraints/vdcm_edec_func.sdc
# the mode's constraints source the crossings file beside them, so stages hash both
DESIGN_SDC_FILES = $(DESIGN_SDC) $(wildcard $(dir $(DESIGN_SDC))*_crossings.sdc)
FLOW_BUILD ?= build/vdcm_edec
PYTHON_EXE ?= python3
OPENROAD ?= openroad

FLOW_SETUP := flow/setup.tcl
# a grade with its own floorplan names the script and any file it reads
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_FILES ?=
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/floorplan.odb
SWAP_DB := $(FLOW_BUILD)/scan/scan_swap.odb
PDN_DB := $(FLOW_BUILD)/pdn/pdn.odb
GPL1_DB := $(FLOW_BUILD)/place/gpl1.odb
STITCH_DB := $(FLOW_BUILD)/scan/scan_stitch.odb
PLACE_DB := $(FLOW_BUILD)/place/place.odb
CTS_DB := $(FLOW_BUILD)/cts/cts.odb
ROUTE_DB := $(FLOW_BUILD)/route/route.odb
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
ECO_DB := $(FLOW_BUILD)/eco/eco.odb
KLAYOUT ?= klayout
UNIT_PICTURE_DIR := $(FLOW_BUILD)/pictures

.PHONY: floorplan scan_swap pdn gpl1 scan_stitch place cts route final eco layout-picture unit-picture path-excerpt checks-placed checks-routed clock-skew FORCE

floorplan: $(FLOORPLAN_DB)
scan_swap: $(SWAP_DB)
pdn: $(PDN_DB)
gpl1: $(GPL1_DB)
scan_stitch: $(STITCH_DB)
place: $(PLACE_DB) $(FLOW_BUILD)/place/place.png
cts: $(CTS_DB)
route: $(ROUTE_DB) $(FLOW_BUILD)/route/route.png
final: $(FINAL_GDS)
eco: $(ECO_DB)

# content stamps
# a stamp is rewritten only when the content of its inputs changes, so a stage
# whose inputs were only touched is not run again
# STAMP_SETTINGS, where a stage has one, adds settings that reach it from make
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(if $(STAMP_SETTINGS),echo '$(STAMP_SETTINGS)';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage first removes its old checkpoint, so that a failed run leaves none behind
define run_stage
	@mkdir -p $(@D)
	@rm -f $@ $(basename $@).def
	STAGE_INPUT=$(1) STAGE_OUTPUT=$(@D) DESIGN_NETLIST=$(DESIGN_NETLIST) DESIGN_SDC=$(DESIGN_SDC) PNR_HOOKS=$(PNR_HOOKS) \
	    $(or $(PNR),$(error PNR is not set, see tools/tools.mk)) -exit $(2) > $(@D)/$(notdir $(basename $@)).log 2>&1 \
	    || (tail -20 $(@D)/$(notdir $(basename $@)).log; exit 1)
endef

$(FLOW_BUILD)/floorplan/inputs.sha256: $(FLOW_SETUP) $(FLOORPLAN_SCRIPT) $(FLOORPLAN_FILES) $(DESIGN_NETLIST) FORCE
	$(write_stamp)
$(FLOORPLAN_DB): $(FLOW_BUILD)/floorplan/inputs.sha256
	$(call run_stage,,$(FLOORPLAN_SCRIPT))

$(FLOW_BUILD)/scan/swap_inputs.sha256: $(FLOW_SETUP) flow/scan_swap.tcl $(FLOORPLAN_DB) FORCE
	$(write_stamp)
$(SWAP_DB): $(FLOW_BUILD)/scan/swap_inputs.sha256
	$(call run_stage,$(FLOORPLAN_DB),flow/scan_swap.tcl)

$(FLOW_BUILD)/pdn/inputs.sha256: $(FLOW_SETUP) flow/pdn.tcl $(SWAP_DB) FORCE
	$(write_stamp)
$(PDN_DB): $(FLOW_BUILD)/pdn/inputs.sha256
	$(call run_stage,$(SWAP_DB),flow/pdn.tcl)

$(FLOW_BUILD)/place/gpl1_inputs.sha256: $(FLOW_SETUP) flow/gpl1.tcl $(PDN_DB) FORCE
	$(write_stamp)
$(GPL1_DB): $(FLOW_BUILD)/place/gpl1_inputs.sha256
	$(call run_stage,$(PDN_DB),flow/gpl1.tcl)

$(FLOW_BUILD)/scan/stitch_inputs.sha256: $(FLOW_SETUP) flow/scan_stitch.tcl $(GPL1_DB) FORCE
	$(write_stamp)
$(STITCH_DB): $(FLOW_BUILD)/scan/stitch_inputs.sha256
	$(call run_stage,$(GPL1_DB),flow/scan_stitch.tcl)

# global placement density; empty keeps the placement script's own
PLACE_DENSITY ?=
export PLACE_DENSITY
$(FLOW_BUILD)/place/place_inputs.sha256: STAMP_SETTINGS = $(if $(PLACE_DENSITY),density $(PLACE_DENSITY))$(if $(KEEP_READ_DATA), keep read data)
$(FLOW_BUILD)/place/place_inputs.sha256: $(FLOW_SETUP) flow/place.tcl $(STITCH_DB) $(DESIGN_SDC_FILES) FORCE
	$(write_stamp)
$(PLACE_DB): $(FLOW_BUILD)/place/place_inputs.sha256
	$(call run_stage,$(STITCH_DB),flow/place.tcl)

# tree cells; empty keeps the clock tree script's own
TREE_CELLS ?=
export TREE_CELLS
$(FLOW_BUILD)/cts/inputs.sha256: STAMP_SETTINGS = $(if $(TREE_CELLS),tree cells $(TREE_CELLS))
$(FLOW_BUILD)/cts/inputs.sha256: $(FLOW_SETUP) flow/backend.tcl flow/cts.tcl $(PNR_HOOKS) $(PLACE_DB) $(DESIGN_SDC_FILES) FORCE
	$(write_stamp)
$(CTS_DB): $(FLOW_BUILD)/cts/inputs.sha256
	$(call run_stage,$(PLACE_DB),flow/cts.tcl)

$(FLOW_BUILD)/route/inputs.sha256: $(FLOW_SETUP) flow/backend.tcl flow/route.tcl flow/trunk_access.tcl $(PNR_HOOKS) $(CTS_DB) $(DESIGN_SDC_FILES) FORCE
	$(write_stamp)
$(ROUTE_DB): $(FLOW_BUILD)/route/inputs.sha256
	$(call run_stage,$(CTS_DB),flow/route.tcl)

# GDS
# KLayout merges the routed DEF with the kit's cell and SRAM layouts, read in
# place from the kit
$(FINAL_GDS): $(ROUTE_DB) flow/gds.py
	@mkdir -p $(FINAL_DIR)
	@rm -f $@
	cp $(FLOW_BUILD)/route/route.def $(FINAL_DEF)
	cp $(ROUTE_DB) $(FINAL_DIR)/$(DESIGN).odb
	$(KLAYOUT) -zz -r flow/gds.py -rd input_def=$(FINAL_DEF) -rd output_gds=$@ > $(FINAL_DIR)/gds.log 2>&1 \
	    || (tail -5 $(FINAL_DIR)/gds.log; exit 1)
	grep '^gds:' $(FINAL_DIR)/gds.log

# ECO on the final database
# ECO_EDITS names a Tcl file of edits and ECO_SPEF_DIR a folder with sign-off's
# slow and fast SPEF; without them the stage repairs timing on its own extraction
ECO_EDITS ?=
ECO_SPEF_DIR ?=
export ECO_EDITS ECO_SPEF_DIR
$(FLOW_BUILD)/eco/inputs.sha256: $(FLOW_SETUP) flow/backend.tcl flow/eco.tcl $(PNR_HOOKS) $(FINAL_GDS) $(ECO_EDITS) FORCE
	$(write_stamp)
$(ECO_DB): $(FLOW_BUILD)/eco/inputs.sha256
	$(call run_stage,$(FINAL_DIR)/$(DESIGN).odb,flow/eco.tcl)

# picture
# openroad reads the layout as DEF and draws it offscreen
$(FLOW_BUILD)/place/place.png: $(PLACE_DB) flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_BUILD)/place/place.def IMAGE_PNG=$@ \
	    $(OPENROAD) -exit flow/image.tcl > $(FLOW_BUILD)/place/image.log 2>&1

$(FLOW_BUILD)/route/route.png: $(ROUTE_DB) flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_BUILD)/route/route.def IMAGE_PNG=$@ \
	    $(OPENROAD) -exit flow/image.tcl > $(FLOW_BUILD)/route/image.log 2>&1

# the README picture, 600 pixels wide, is the layout by unit, committed with this rule
layout-picture: doc/layout_units.png
doc/layout_units.png: $(UNIT_PICTURE_DIR)/units.png
	cp $(UNIT_PICTURE_DIR)/units_600.png $@

# layout by unit
# drawn from the final DEF as it stands, so the target never rebuilds the layout.
# the wide picture is for run records and the narrow one for the README.
unit-picture: $(UNIT_PICTURE_DIR)/units.png
$(UNIT_PICTURE_DIR)/units.png: $(FINAL_DEF) flow/unit_picture.py
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/units_600.png
	$(PYTHON_EXE) flow/unit_picture.py $(FINAL_DEF) --counts $(@D)/unit_cells.tsv \
	    --png $(@D)/units_600.png 600 --png $@ 1200

# worst paths of a sign-off run as reStructuredText, for run records
# the excerpt is written outside the run's folder, since the sign-off command
# refuses to reuse a folder that holds a file it did not write
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
PATH_EXCERPT ?= $(FLOW_BUILD)/paths/worst_paths.rst
path-excerpt:
	@mkdir -p $(dir $(PATH_EXCERPT))
	$(PYTHON_EXE) flow/path_excerpt.py $(SIGNOFF_OUT) -o $(PATH_EXCERPT)

checks-placed: $(PLACE_DB)
	$(PYTHON_EXE) checks/padding.py $(FLOW_BUILD)/place/place.def
	$(PYTHON_EXE) checks/reserved_tracks.py $(FLOW_BUILD)/place/place.def
	$(PYTHON_EXE) checks/floorplan.py --floorplan $(FLOW_BUILD)/floorplan/floorplan.def $(FLOW_BUILD)/place/place.def

# checks of the routed layout
# every check runs, and the target fails if any of them does
checks-routed: $(FINAL_GDS)
	status=0; \
	$(PYTHON_EXE) checks/padding.py $(FINAL_DEF) || status=1; \
	$(PYTHON_EXE) checks/reserved_tracks.py $(FINAL_DEF) || status=1; \
	$(PYTHON_EXE) checks/clock_trunks.py $(FINAL_DEF) || status=1; \
	$(PYTHON_EXE) checks/floorplan.py --floorplan $(FLOW_BUILD)/floorplan/floorplan.def $(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory clock-skew || status=1; \
	exit $$status

# skew and insertion delay per clock at the slow corner, on extracted wires
clock-skew: $(FINAL_GDS)
	SKEW_DB=$(FINAL_DIR)/$(DESIGN).odb SKEW_SDC=$(DESIGN_SDC) $(PNR) -exit checks/clock_skew.tcl \
	    > $(FINAL_DIR)/clock_skew.log 2>&1; status=$$?; grep '^clock_skew\|^  ' $(FINAL_DIR)/clock_skew.log; exit $$status
