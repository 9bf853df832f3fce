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
