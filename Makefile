# lomnica-pucch build: model, bench, synthesis, layout, sign-off and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
TOP := lomnica_pucch
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/tools.mk
-include tools/sim.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include tests/unit/math/math.mk
-include tests/unit/lanes/lanes.mk
-include tests/unit/control/control.mk
-include checks/checks.mk
-include flow/views.mk
-include eco/eco.mk

.PHONY: help test ci-flow signoff signoff-only views clean

help:
	@echo "make test      checks run by CI (bench through sign-off, placement, equivalence, floorplan)"
	@echo "make signoff   every level from RTL to GDS, then the whole sign-off run and own checks"
	@echo "make views     hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)"

clean:
	rm -rf $(BUILD)/*

# Checks run by CI on every landing
CI := $(BUILD)/ci

test: ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI)/function

ci-flow: place check-floorplan
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.def --out $(CI)/early
	$(MAKE) equiv-layout EQUIV_LAYOUT_NETLIST=$(BUILD)/flow/3_place.v
