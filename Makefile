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
-include proto/model.mk

synth: $(SYNTH_NETLIST)

eqcheck: $(EQCHECK_PASS)

early: $(EARLY_INPUT) $(FUNC_SDC) $(SHIFT_SDC) $(CROSSINGS_SDC)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_INPUT) --out build/signoff/early
