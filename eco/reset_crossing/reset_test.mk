# the start test places a short config reset between the core's second
# synchronizer stage of a START and its take, at a slow clk_core. the error
# test runs on a copy of the RTL in which the core reset reaches the stream
# error request synchronizer RCX_ERROR_DELAY ns after the acknowledge flop.
# the simulator recipes are in the tools include
RCX_TEST_RTL ?= $(RCX_SRC)/rtl
RCX_BEFORE_RTL := $(CFR_SRC)/rtl
RCX_ERROR_DELAY ?= 3.0
RCX_START_DIR := $(RCX_BUILD)/start_test
RCX_START_BEFORE_DIR := $(RCX_BUILD)/start_before
RCX_ERROR_DIR := $(RCX_BUILD)/error_test
RCX_ERROR_BEFORE_DIR := $(RCX_BUILD)/error_before

# cases, $(1) the RTL folder and $(2) the build folder
define rcx-test-prepare
	@test -f $(1)/vdcm_edec.sv || { echo "no $(1)/vdcm_edec.sv, build its sources first"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	python3 $(RCX_DIR)/reset_case.py --out $(2) > $(2)/case.log
endef

# the summary of a run, $(1) the build folder and $(2) the log
define rcx-test-summary
	log=$(1)/$(2); \
	read status asserts < $(1)/status; \
	grep -E '^point ' $$log; \
	grep -E '^(START|ERROR) TEST' $$log || tail -5 $$log; \
	echo "simulator exit status $$status, $$asserts failed RTL assertions"
endef

.PHONY: rcx-start-test rcx-start-before rcx-error-test rcx-error-before rcx-reset-tests

rcx-start-test: $(if $(filter $(RCX_SRC)/rtl,$(RCX_TEST_RTL)),$(RCX_SOURCES))
	$(call rcx-test-prepare,$(RCX_TEST_RTL),$(RCX_START_DIR))
	$(call rcx-start-sim,$(RCX_TEST_RTL),$(RCX_START_DIR))
	@$(call rcx-test-summary,$(RCX_START_DIR),start_test.log); \
	test $$status -eq 0 && test $$asserts -eq 0 && grep -q '^START TEST PASS' $$log

# release 1.4 must miss the acknowledge at every point, with the stimulus in
# its window
rcx-start-before: $(CFR_SOURCES)
	$(call rcx-test-prepare,$(RCX_BEFORE_RTL),$(RCX_START_BEFORE_DIR))
	$(call rcx-start-sim,$(RCX_BEFORE_RTL),$(RCX_START_BEFORE_DIR))
	@$(call rcx-test-summary,$(RCX_START_BEFORE_DIR),start_test.log); \
	points=$$(grep -c '^point ' $$log); \
	missed=$$(grep -c '^point .*: FAIL: no cfg_ack within' $$log); \
	if grep -q '^START TEST FAIL' $$log && [ $$points -gt 0 ] && [ $$missed -eq $$points ]; then \
	    echo "release 1.4 gives no cfg_ack at any of the $$points points, as it must"; \
	else \
	    echo "release 1.4 was expected to give no cfg_ack at every point ($$missed of $$points)"; exit 1; \
	fi

rcx-error-test: $(if $(filter $(RCX_SRC)/rtl,$(RCX_TEST_RTL)),$(RCX_SOURCES))
	$(call rcx-test-prepare,$(RCX_TEST_RTL),$(RCX_ERROR_DIR))
	python3 $(RCX_DIR)/delay_clear.py --delay $(RCX_ERROR_DELAY) $(RCX_TEST_RTL) $(RCX_ERROR_DIR)/rtl
	$(call rcx-error-sim,$(RCX_ERROR_DIR)/rtl,$(RCX_ERROR_DIR))
	@$(call rcx-test-summary,$(RCX_ERROR_DIR),error_test.log); \
	test $$status -eq 0 && test $$asserts -eq 0 && grep -q '^ERROR TEST PASS' $$log

# release 1.4 must set the flag again after the clear, and pass the control
rcx-error-before: $(CFR_SOURCES)
	$(call rcx-test-prepare,$(RCX_BEFORE_RTL),$(RCX_ERROR_BEFORE_DIR))
	python3 $(RCX_DIR)/delay_clear.py --delay $(RCX_ERROR_DELAY) $(RCX_BEFORE_RTL) $(RCX_ERROR_BEFORE_DIR)/rtl
	$(call rcx-error-sim,$(RCX_ERROR_BEFORE_DIR)/rtl,$(RCX_ERROR_BEFORE_DIR))
	@$(call rcx-test-summary,$(RCX_ERROR_BEFORE_DIR),error_test.log); \
	if grep -q '^ERROR TEST FAIL' $$log && grep -q '^point clear: .*: FAIL: STREAM_ERROR reads 1' $$log \
	    && grep -q '^point control: .*: PASS' $$log; then \
	    echo "release 1.4 sets STREAM_ERROR again after the clear, as it must"; \
	else \
	    echo "release 1.4 was expected to set STREAM_ERROR again after the clear and to pass the control"; exit 1; \
	fi

rcx-reset-tests: rcx-start-test rcx-start-before rcx-error-test rcx-error-before
