# deliberate test faults that need the place-and-route tool
include Makefile

FAULT_DB ?= $(FINAL_DIR)/$(DESIGN).odb

.PHONY: weak-clock-buffer
weak-clock-buffer:
	FAULT_DB=$(FAULT_DB) $(PNR) -exit tests/faults/weak_clock_buffer.tcl
