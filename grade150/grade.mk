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
