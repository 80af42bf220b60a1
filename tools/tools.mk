ifndef TOOLS_MK
TOOLS_MK := 1

GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck
PNR := $(LAYPNR)
PNR_HOOKS := tools/pnr_hooks.tcl
SIMULATOR := $(POPPY)

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MASTER ?= RM_IHPSG13_2P_512x32_c2_bm_bist
SLOW_SRAM_LIB = $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib

# synthesis
# a patched copy of the sources is synthesized with SYNTH_DESIGN_FILE and SYNTH_SDC set
SYNTH_DESIGN_FILE ?= design.json
SYNTH_SDC ?= constraints/vdcm_edec_func.sdc
SYNTH_SRAM ?= $(SRAM_MASTER)
export SYNTH_DESIGN_FILE SYNTH_SDC SYNTH_SRAM
$(SYNTH_DIR)/inputs.sha256: STAMP_INPUTS = $(SYNTH_INPUTS) tools/synth.tcl
$(SYNTH_DIR)/inputs.sha256: STAMP_TEXT = $(shell $(GATESYN) --version | head -1) window=$(WINDOW_BITS) kit=$(KIT_REF) design=$(SYNTH_DESIGN_FILE) sdc=$(SYNTH_SDC)$(if $(filter-out RM_IHPSG13_2P_512x32_c2_bm_bist,$(SYNTH_SRAM)), sram=$(SYNTH_SRAM))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(WINDOW_BITS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cell_counts.tsv: $(SYNTH_NETLIST)
	$(GATESYN) counts --lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) --top $(DESIGN) -o $@ $<

# equivalence of the last netlist against the RTL
# the checker refuses paths through the build link and inputs in its own folder,
# so it runs in the resolved folder with its inputs one level down
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_HINTS ?= $(SYNTH_DIR)/stages
EQCHECK_DIR := $(shell readlink -f build)/$(DESIGN)/eqcheck$(WINDOW_DIR)
EQCHECK_PASS := $(EQCHECK_DIR)/pass
EQCHECK_REF_OPTIONS := --top $(DESIGN) --lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) --remove-port scan_out \
    $(if $(WINDOW_BITS),-G WINDOW_BITS=$(WINDOW_BITS))

$(EQCHECK_DIR)/inputs.sha256: STAMP_INPUTS = $(RTL_FILES) $(EQCHECK_NETLIST) tools/$(DESIGN)_eqcheck.yaml
$(EQCHECK_DIR)/inputs.sha256: STAMP_TEXT = $(shell $(EQCHECK) --version | head -1) $(EQCHECK_REF_OPTIONS)

$(EQCHECK_DIR)/inputs.sha256: $(EQCHECK_NETLIST)

$(EQCHECK_PASS): $(EQCHECK_DIR)/inputs.sha256
	rm -rf $(EQCHECK_DIR)/in $(EQCHECK_DIR)/work $@
	mkdir -p $(EQCHECK_DIR)/in
	cp $(SLOW_CELL_LIB) $(EQCHECK_DIR)/in/cells.lib
	cp $(SLOW_SRAM_LIB) $(EQCHECK_DIR)/in/sram.lib
	if [ -d $(EQCHECK_HINTS) ]; then cp -r $(EQCHECK_HINTS) $(EQCHECK_DIR)/in/stages; else mkdir $(EQCHECK_DIR)/in/stages; fi
	$(GATESYN) ref $(EQCHECK_REF_OPTIONS) --threads 8 -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	perl -0pe 's/(module $(DESIGN)\s*\([^;]*?),\s*scan_out\b/$$1/; s/\boutput(\s+\[7:0\]\s+scan_out\s*;)/wire$$1/' \
	    $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/net.v
	cp tools/$(DESIGN)_eqcheck.yaml $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
	touch $@

# four-state simulation of the control outputs after each reset, on the RTL with
# the kit's cell and SRAM models; XCHECK_DIR moves its folder
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_SEED ?= 1
XCHECK_TB ?= tb/xcheck_tb.sv
XCHECK_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_MASTER).v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	$(POPPY) sim -DFUNCTIONAL -nospecify --threads 1 --build-threads 4 --cache $(XCHECK_DIR)/cache \
	    --top xcheck_tb --seed $(XCHECK_SEED) $(addprefix -v ,$(XCHECK_MODELS)) $(RTL_FILES) $(XCHECK_TB) \
	    > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; tail -3 $(XCHECK_DIR)/xcheck.log; exit $$status
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# scan shift through every chain of a netlist, the placed one by default
# the chain lengths are traced from the netlist and handed to the testbench as
# plusargs. the target fails on a fault of either the trace or the simulation
SCAN_SHIFT_NETLIST ?= $(BUILD)/check_placed/$(DESIGN)_placed.v
SCAN_SHIFT_DIR ?= $(BUILD)/scan_shift

.PHONY: scan-shift
scan-shift:
	@test -f $(SCAN_SHIFT_NETLIST) || { echo "no netlist $(SCAN_SHIFT_NETLIST), run make flow-check first"; exit 1; }
	mkdir -p $(SCAN_SHIFT_DIR)
	rm -f $(SCAN_SHIFT_DIR)/chains.args $(SCAN_SHIFT_DIR)/trace.log $(SCAN_SHIFT_DIR)/shift.log
	python3 tb/scan_chains.py $(SCAN_SHIFT_NETLIST) --models $(XCHECK_MODELS) \
	    --plusargs $(SCAN_SHIFT_DIR)/chains.args > $(SCAN_SHIFT_DIR)/trace.log 2>&1; trace=$$?; \
	cat $(SCAN_SHIFT_DIR)/trace.log; \
	$(POPPY) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads 1 --build-threads 4 \
	    --cache $(SCAN_SHIFT_DIR)/cache --top scan_shift_tb $(addprefix -v ,$(XCHECK_MODELS)) \
	    $(SCAN_SHIFT_NETLIST) tb/scan_shift_tb.sv -f $(SCAN_SHIFT_DIR)/chains.args \
	    > $(SCAN_SHIFT_DIR)/shift.log 2>&1; shift=$$?; \
	grep -E '^chain|SCAN SHIFT|ERROR' $(SCAN_SHIFT_DIR)/shift.log; \
	test $$trace -eq 0 && test $$shift -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/shift.log

# unit test of the release 1.3 substream FIFO against the kit's SRAM model,
# four-state so that B_DOUT starts unknown. ROD_FIFO_RTL points it at another
# copy of the RTL. the run fails on an assertion of the RTL too
ROD_FIFO_RTL ?= build/eco/read_on_demand/src/rtl
ROD_FIFO_DIR ?= build/eco/read_on_demand/fifo_test
ROD_FIFO_LOG = $(ROD_FIFO_DIR)/fifo_test.log
ROD_FIFO_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: rod-fifo-test
rod-fifo-test:
	@test -f $(ROD_FIFO_RTL)/substream_fifo.sv || { echo "no $(ROD_FIFO_RTL)/substream_fifo.sv, run make rod-sources first"; exit 1; }
	mkdir -p $(ROD_FIFO_DIR)
	rm -f $(ROD_FIFO_LOG)
	$(POPPY) sim -DFUNCTIONAL -nospecify --threads 1 --build-threads 4 --cache $(ROD_FIFO_DIR)/cache \
	    --top fifo_tb $(addprefix -v ,$(ROD_FIFO_MODELS)) $(ROD_FIFO_RTL)/sram_2p_256x32.sv \
	    $(ROD_FIFO_RTL)/substream_fifo.sv eco/read_on_demand/fifo_tb.sv > $(ROD_FIFO_LOG) 2>&1; \
	status=$$?; \
	grep -m 8 -E '^ERROR' $(ROD_FIFO_LOG); \
	grep -E '^(phase|reads|FIFO TEST)' $(ROD_FIFO_LOG); \
	asserts=$$(grep -c 'ProcAssertFail' $(ROD_FIFO_LOG)); \
	if [ $$asserts -ne 0 ]; then echo "FIFO TEST FAIL: $$asserts assertion failures in the RTL"; fi; \
	if [ $$status -ne 0 ]; then echo "simulator exit status $$status"; fi; \
	test $$status -eq 0 && test $$asserts -eq 0 && grep -q '^FIFO TEST PASS' $(ROD_FIFO_LOG)

# config reset sweep on a copy of the top level whose core side sees the config
# reset late, made by eco/config_reset/delay_top.py. $(1) is the RTL folder and
# $(2) the build folder with that copy and the case. the simulator's exit status
# and the count of failed RTL assertions are left in $(2)/status
CFR_RESET_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

define cfr-reset-sim
	$(POPPY) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads 1 --build-threads 4 --cache $(2)/cache \
	    --top reset_tb $(addprefix -v ,$(CFR_RESET_MODELS)) $(filter-out %/vdcm_edec.sv,$(wildcard $(1)/*.sv)) \
	    $(2)/vdcm_edec.sv eco/config_reset/reset_tb.sv +case=$(2)/reset_sweep > $(2)/reset_test.log 2>&1; \
	status=$$?; \
	echo "$$status $$(grep -c 'ProcAssertFail' $(2)/reset_test.log)" > $(2)/status
endef

# reset crossing tests on a release's RTL folder $(1), with the cases and the
# log in the build folder $(2). the error test gets the copy in which the core
# reset reaches the stream error request synchronizer late. the simulator's
# exit status and the count of failed RTL assertions are left in $(2)/status
define rcx-start-sim
	$(POPPY) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads 1 --build-threads 4 --cache $(2)/cache \
	    --top start_tb $(addprefix -v ,$(CFR_RESET_MODELS)) $(1)/*.sv eco/reset_crossing/start_tb.sv \
	    +case=$(2)/start > $(2)/start_test.log 2>&1; \
	status=$$?; \
	echo "$$status $$(grep -c 'ProcAssertFail' $(2)/start_test.log)" > $(2)/status
endef

define rcx-error-sim
	$(POPPY) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads 1 --build-threads 4 --cache $(2)/cache \
	    --top error_tb $(addprefix -v ,$(CFR_RESET_MODELS)) $(1)/*.sv eco/reset_crossing/error_tb.sv \
	    +case=$(2)/error > $(2)/error_test.log 2>&1; \
	status=$$?; \
	echo "$$status $$(grep -c 'ProcAssertFail' $(2)/error_test.log)" > $(2)/status
endef

endif
