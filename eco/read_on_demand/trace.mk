# every run of the locked testbench on releases 1.2 and 1.3 with the port
# trace recorder bound in, compared edge by edge, outside CI. ROD_MODELS is
# the model file of a sign-off bench run on the grade's configuration
ROD_TRACE := $(ROD_BUILD)/trace
ROD_MODELS ?= build/signoff/vdcm_edec_150/bench/models.sv

.PHONY: rod-trace-compare
rod-trace-compare: $(ROD_SOURCES) $(GRADE_SOURCES)
	$(ROD_DIR)/trace_check.sh $(ROD_TRACE) $(ROD_MODELS)

# port B reads per word taken in the workload run, release 1.3 by default.
# ROD_TRACE_RELEASE=1.2 measures the grade as it stands, which is over the bar
ROD_TRACE_RELEASE ?= 1.3
ROD_TRACE_DESIGN_1.2 := $(GRADE_DIR)/design.json
ROD_TRACE_DESIGN_1.3 := $(ROD_SRC)/design.json

.PHONY: rod-reads-per-take
rod-reads-per-take: $(ROD_SOURCES) $(GRADE_SOURCES)
	$(ROD_DIR)/trace_bench.sh $(ROD_TRACE)/release_$(ROD_TRACE_RELEASE) $(ROD_MODELS) \
	    $(ROD_TRACE_DESIGN_$(ROD_TRACE_RELEASE)) workload
	python3 $(ROD_DIR)/reads_per_take.py $(ROD_TRACE)/release_$(ROD_TRACE_RELEASE)/workload.counts
