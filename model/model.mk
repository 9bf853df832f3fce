# Reference model, test vectors and the fixed-point loss report

PYTHON ?= python3
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: cases model-check model-loss

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py

model-check:
	$(PYTHON) $(MODEL_DIR)/check.py

model-loss:
	$(PYTHON) $(MODEL_DIR)/loss.py

# Nearly dependent users over millions of REs; a few minutes on twelve processes
MODEL_SWEEP_JOBS ?= 12

.PHONY: model-sweep

model-sweep:
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) $(MODEL_DIR)/dependent_sweep.py --jobs $(MODEL_SWEEP_JOBS)
