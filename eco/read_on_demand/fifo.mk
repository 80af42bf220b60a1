# the FIFO unit test on copies of the patched RTL, one without a fault and one
# for each deliberate fault in faults/. every fault must be caught. the test's
# own recipe, rod-fifo-test, is in the tools include
ROD_FAULTS_DIR := $(ROD_BUILD)/rtl_faults

rod-fifo-test: $(ROD_SOURCES)

.PHONY: rod-rtl-faults
rod-rtl-faults: $(ROD_SOURCES)
	$(ROD_DIR)/rtl_faults.sh $(ROD_FAULTS_DIR)
