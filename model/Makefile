# Reference model checks and the testbench vectors
PYTHON ?= python3

check:
	$(PYTHON) check_model.py

cases:
	$(PYTHON) gen_cases.py

.PHONY: check cases
