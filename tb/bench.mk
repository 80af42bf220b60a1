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
