# Reference model checks, the testbench vectors and the MEL bound
PYTHON ?= python3
MEL_THREADS ?= 4

check:
	$(PYTHON) check_model.py

cases:
	$(PYTHON) gen_cases.py

# The longest MEL stream of any block against the 33-byte MEL buffer, about 90 s on 4 threads
mel-bound:
	OMP_NUM_THREADS=$(MEL_THREADS) $(PYTHON) mel_bound.py --limit 33

.PHONY: check cases mel-bound
