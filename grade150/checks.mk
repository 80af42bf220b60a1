# occupancy bound of the substream FIFOs, reached and held by the grade's RTL
# GRADE_MODELS is the cell and SRAM model file of a sign-off bench run on the
# grade's configuration
GRADE_MODELS ?= build/signoff/ci_150/bench/models.sv

.PHONY: grade-occupancy
grade-occupancy: $(GRADE_SOURCES)
	grade150/occupancy_check.sh $(GRADE_BUILD)/occupancy $(GRADE_MODELS) $(GRADE_SRC)/rtl
