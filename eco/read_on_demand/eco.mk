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

# the FIFO unit test with its planted faults, and the port trace compare with
# the reads per word taken
-include $(ROD_DIR)/fifo.mk
-include $(ROD_DIR)/trace.mk
