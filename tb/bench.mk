CASES_DIR ?= tests/cases

.PHONY: cases
cases:
	python3 model/streamgen.py --out $(CASES_DIR)

# lane loop at the ends and middle of the window range
# the block's bench runs only the RTL default, so the lane units are also run
# here at 96, 128 and 160 bits: random groups and header steps with flushes, and
# back-to-back 61-bit groups that must go at one group per cycle
# LANE_TEST_RTL names another RTL folder, such as the 150 MHz grade's
LANE_TEST_DIR ?= build/lane_test
LANE_TEST_RTL ?= rtl
LANE_TEST_FILES = tb/lane_fifo_model.sv tb/lane_tb.sv $(addprefix $(LANE_TEST_RTL)/,bit_window.sv component_lane.sv header_lane.sv)

.PHONY: lane-test
lane-test:
	@mkdir -p $(LANE_TEST_DIR)
	@for width in 96 128 160; do \
	    for mode in 0 1; do \
	        obj=$(LANE_TEST_DIR)/obj_$${width}_$${mode}; \
	        verilator --binary --timing -Wno-fatal -j 4 --top-module lane_tb -GW=$$width -GMODE=$$mode -GCANCEL=$$mode \
	            --Mdir $$obj $(LANE_TEST_FILES) > $$obj.log 2>&1 || { tail $$obj.log; exit 1; }; \
	        $$obj/Vlane_tb > $$obj.run 2>&1; \
	        if grep -qx PASS $$obj.run && ! grep -q FAIL $$obj.run; then echo "lane W=$$width mode=$$mode: PASS"; \
	        else echo "lane W=$$width mode=$$mode: FAIL"; tail -5 $$obj.run; exit 1; fi; \
	    done; \
	done

# whole-picture rate of a stream held mostly in substream 1, on release 1.4's
# RTL at its clocks, with release 1.1's testbench patched from tb/ and the run
# of tb/picture_rate_heavy.patch. the case is written by model/heavy_streams.py
# into the build folder. the run misses the specification's 4.4 cycles per
# block, so it stays out of the sign-off bench's runs. RATE_STREAM and
# RATE_FILL_TARGET choose another stream of that generator
RATE_DIR ?= build/rate/heavy
RATE_DESIGN ?= build/eco/config_reset/src/design.json
RATE_SRAM ?= $(GRADE_SRAM)
RATE_CORE_PERIOD ?= 6.666
RATE_LINK_PERIOD ?= 8.333
RATE_STREAM ?= single_6_7
RATE_FILL_TARGET ?= 64
RATE_LIMIT := 4.4
RATE_LOG = $(RATE_DIR)/picture_rate_heavy.log
RATE_PENDING ?= signoff/pending

.PHONY: picture-rate-heavy
picture-rate-heavy:
	@rm -rf $(RATE_DIR)
	@test -f $(RATE_DESIGN) || { echo "no $(RATE_DESIGN), build its sources first"; exit 1; }
	@files=$$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(RATE_DESIGN)) || exit 1; \
	for file in $$files; do test -f $$file || { echo "no RTL file $$file"; exit 1; }; done; \
	mkdir -p $(RATE_DIR)/tb $(RATE_DIR)/tests/cases; \
	python3 model/heavy_streams.py --stream $(RATE_STREAM) --fill-target $(RATE_FILL_TARGET) \
	    --out $(RATE_DIR)/tests/cases > $(RATE_DIR)/case.log || { cat $(RATE_DIR)/case.log; exit 1; }; \
	cp tb/vdcm_edec_tb.sv $(RATE_DIR)/tb/; \
	for patch in tb/picture_rate_heavy.patch eco/stream_error/tb.patch; do \
	    patch -p1 -s -d $(RATE_DIR) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done; \
	for model in $(KIT_REF)/sg13g2_sram/verilog/$(RATE_SRAM).v \
	    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v eco/read_on_demand/clock_gate_model.sv; do \
	    test -f $$model || { echo "no model $$model"; exit 1; }; \
	    echo "\`include \"$$(readlink -f $$model)\""; \
	done > $(RATE_DIR)/models.sv || exit 1; \
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir $(RATE_DIR)/obj --cc --main --exe --prefix Vbench \
	    --top-module vdcm_edec_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j 4 --build \
	    $(RATE_DIR)/models.sv $$files $(RATE_DIR)/tb/vdcm_edec_tb.sv > $(RATE_DIR)/build.log 2>&1 \
	    || { tail -5 $(RATE_DIR)/build.log; echo "the build failed, see $(RATE_DIR)/build.log"; exit 1; }
	@(cd $(RATE_DIR) && exec obj/bench +verilator+seed+1 +test=picture_rate_heavy \
	    +period_ns=$(RATE_CORE_PERIOD) +link_period_ns=$(RATE_LINK_PERIOD)) > $(RATE_LOG) 2>&1; \
	grep -m 4 -E "^ERROR|Assertion failed|%Error" $(RATE_LOG); \
	figure=$$(sed -n 's/^FIGURE picture_cycles_per_block //p' $(RATE_LOG)); \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(RATE_LOG) | tail -1); \
	echo "picture_rate_heavy, $(RATE_STREAM) at fill target $(RATE_FILL_TARGET), $(RATE_CORE_PERIOD) / $(RATE_LINK_PERIOD) ns: $${figure:-no figure} cycles per block, at most $(RATE_LIMIT), $${verdict:-no verdict}"; \
	test -n "$$figure" && test "$$verdict" = "BENCH PASS" && awk -v figure=$$figure 'BEGIN { exit !(figure <= $(RATE_LIMIT)) }'

# passes only while the run misses the rate alone and signoff/pending lists the
# miss, so that the row goes once the rate is met
.PHONY: picture-rate-heavy-listed
picture-rate-heavy-listed:
	@$(MAKE) --no-print-directory picture-rate-heavy; \
	status=$$?; \
	figure=$$(sed -n 's/^FIGURE picture_cycles_per_block //p' $(RATE_LOG) 2>/dev/null); \
	errors=$$(grep -c "^ERROR" $(RATE_LOG) 2>/dev/null); \
	rate_errors=$$(grep -c "^ERROR.*core cycles per block over a picture" $(RATE_LOG) 2>/dev/null); \
	if [ $$status -eq 0 ]; then \
	    echo "picture_rate_heavy meets $(RATE_LIMIT) cycles per block: remove the picture-rate-heavy row from $(RATE_PENDING)"; \
	    exit 1; \
	fi; \
	if [ -z "$$figure" ] || [ "$${errors:-0}" != 1 ] || [ "$${rate_errors:-0}" != 1 ] || ! grep -q "^BENCH FAIL" $(RATE_LOG) \
	    || ! awk -v figure=$$figure 'BEGIN { exit !(figure > $(RATE_LIMIT)) }'; then \
	    echo "picture_rate_heavy failed for another reason than the rate, see $(RATE_LOG): the picture-rate-heavy row in $(RATE_PENDING) does not cover it"; \
	    exit 1; \
	fi; \
	if ! grep -q "^picture-rate-heavy  " $(RATE_PENDING); then \
	    echo "picture_rate_heavy misses $(RATE_LIMIT) cycles per block with $$figure, and $(RATE_PENDING) has no picture-rate-heavy row"; \
	    exit 1; \
	fi; \
	echo "picture_rate_heavy misses $(RATE_LIMIT) cycles per block with $$figure, as listed in $(RATE_PENDING)"
