CASES_DIR ?= tests/cases

.PHONY: cases
cases:
	python3 model/streamgen.py --out $(CASES_DIR)
