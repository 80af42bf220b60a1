# config reset sweep. the config reset is asserted at swept times before the
# core's copy of the committed set and before its take of START, on a copy of
# the top level in which every user of the synchronized config reset but the
# register file sees it CFR_RESET_DELAY ns late, as a layout may order them.
# the simulator recipe, cfr-reset-sim, is in the tools include
CFR_RESET_RTL ?= build/eco/config_reset/src/rtl
CFR_RESET_DIR ?= build/eco/config_reset/reset_test
CFR_RESET_DELAY ?= 3.0
CFR_RESET_BEFORE_RTL := $(ROD_SRC)/rtl
CFR_RESET_BEFORE_DIR := build/eco/config_reset/reset_before

# delayed top and case, $(1) the RTL folder and $(2) the build folder
define cfr-reset-prepare
	@test -f $(1)/vdcm_edec.sv || { echo "no $(1)/vdcm_edec.sv, build its sources first"; exit 1; }
	rm -rf $(2)/reset_sweep $(2)/vdcm_edec.sv $(2)/reset_test.log $(2)/status
	mkdir -p $(2)
	python3 eco/config_reset/delay_top.py --delay $(CFR_RESET_DELAY) $(1) $(2)/vdcm_edec.sv
	python3 eco/config_reset/reset_case.py --out $(2) > $(2)/case.log
endef

.PHONY: cfr-reset-test
cfr-reset-test: $(if $(filter $(CFR_SRC)/rtl,$(CFR_RESET_RTL)),$(CFR_SOURCES))
	$(call cfr-reset-prepare,$(CFR_RESET_RTL),$(CFR_RESET_DIR))
	$(call cfr-reset-sim,$(CFR_RESET_RTL),$(CFR_RESET_DIR))
	@log=$(CFR_RESET_DIR)/reset_test.log; \
	read status asserts < $(CFR_RESET_DIR)/status; \
	grep -E '^point .*: FAIL' $$log; \
	grep -E '^(sweep|RESET SWEEP)' $$log || tail -5 $$log; \
	if [ $$asserts -ne 0 ]; then echo "$$asserts failed RTL assertions"; fi; \
	if [ $$status -ne 0 ]; then echo "simulator exit status $$status"; fi; \
	test $$status -eq 0 && test $$asserts -eq 0 && grep -q '^RESET SWEEP PASS$$' $$log

# the same sweep on release 1.3, which must fail at the copy edge
.PHONY: cfr-reset-before
cfr-reset-before: $(ROD_SOURCES)
	$(call cfr-reset-prepare,$(CFR_RESET_BEFORE_RTL),$(CFR_RESET_BEFORE_DIR))
	$(call cfr-reset-sim,$(CFR_RESET_BEFORE_RTL),$(CFR_RESET_BEFORE_DIR))
	@log=$(CFR_RESET_BEFORE_DIR)/reset_test.log; \
	read status asserts < $(CFR_RESET_BEFORE_DIR)/status; \
	grep -E '^point .*: FAIL' $$log; \
	grep -E '^(sweep|RESET SWEEP)' $$log || tail -5 $$log; \
	echo "simulator exit status $$status, $$asserts failed RTL assertions"; \
	if grep -q '^RESET SWEEP FAIL' $$log && grep -q '^point copy_edge .*: FAIL' $$log; then \
	    echo "release 1.3 fails the sweep at the copy edge, as it must"; \
	else \
	    echo "release 1.3 was expected to fail the sweep at the copy edge"; exit 1; \
	fi
