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
-include flow/fast.mk
-include flow/picture.mk
-include flow/reports.mk
-include eco/eco.mk
-include eco/r13.mk
-include eco/patch.mk
-include eco/metal.mk
-include eco/masks.mk

.PHONY: help test ci-function ci-flow signoff signoff-closed own-checks own-checks-recovered clean

help:
	@echo "make test      checks run by CI (bench through sign-off, placement, equivalence, floorplan)"
	@echo "make signoff   every level from RTL to GDS, then the whole sign-off run and own checks"
	@echo "make views     hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make r13       release 1.3: the metal-only ECO on the release 1.2 layout, with its own checks"
	@echo "make fast      release 1.4: the 1228.8 MHz grade to GDS (fast-recover, signoff-fast, views-fast)"

clean:
	rm -rf $(BUILD)/*

# Checks run by CI on every landing
CI := $(BUILD)/ci

test: ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI)/function

ci-flow: place check-floorplan sdc-grades sdc-grades-test
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.def --out $(CI)/early
	$(MAKE) equiv-layout EQUIV_LAYOUT_NETLIST=$(BUILD)/flow/3_place.v
	$(MAKE) fast-place
	$(FAST_MAKE) check-floorplan
	signoff run $(FAST_CONFIG) --early $(FAST)/flow/3_place.def --out $(CI)/early-fast

# Whole sign-off: layout to GDS, the command's whole run, the project's own
# checks, the recovery ECO with its own run, and the hand-off views. Every
# step runs, and the target fails at the end if any of them failed.
SIGNOFF_STEPS := signoff-closed own-checks signoff-recovered own-checks-recovered views handoff-timing \
                 r13 signoff-r13 own-checks-r13 views-r13 r13-drc-cover \
                 signoff-fast own-checks-fast signoff-fast-recovered own-checks-fast-recovered views-fast \
                 sdc-grades sdc-grades-test lef-compare-test

# Whole runs apply the release bars, so nothing may be left open
SIGNOFF_FLAGS ?= --release

signoff: gds picture placement-picture fast fast-picture
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-closed:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

own-checks:
	@failed=""; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/flow/final.v || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory vt-mix VT_MIX_INPUT=$(BUILD)/flow/6_final.def || failed="$$failed vt-mix"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory model-check || failed="$$failed model-check"; \
	$(MAKE) --no-print-directory equiv-layout EQUIV_LAYOUT_NETLIST=$(BUILD)/flow/final.v || failed="$$failed equiv-layout"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# The recovery's Vt mix is checked by the recover target itself
own-checks-recovered:
	@failed=""; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/eco/recovered.v || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory equiv-layout EQUIV_LAYOUT_NETLIST=$(BUILD)/eco/recovered.v || failed="$$failed equiv-layout"; \
	if [ -n "$$failed" ]; then echo "own checks of the recovered layout failed:$$failed"; exit 1; fi

# Release 1.3: the metal-only ECO, its sign-off, own checks and views
# The DRC draws over the change run last and on their own (r13-drc-cover,
# eco/r13.mk), since their seeds do not reach every window that it touches.
R13_CONFIG := signoff/$(TOP)_r13.toml
R13_VIEWS := $(R13)/views

.PHONY: r13 signoff-r13 own-checks-r13 views-r13

r13: eco-metal

signoff-r13:
	signoff run $(R13_CONFIG) $(SIGNOFF_FLAGS)

own-checks-r13:
	@failed=""; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(R13)/layout/eco.v || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory mask-compare || failed="$$failed mask-compare"; \
	if [ -n "$$failed" ]; then echo "own checks of release 1.3 failed:$$failed"; exit 1; fi

# The views come from the ECO layout and are timed beside its sign-off run.
# The LEF must be the base's, since metal-only changes keep the abstract.
views-r13:
	$(MAKE) --no-print-directory views handoff-timing VIEWS_DIR=$(R13_VIEWS) VIEWS_FROM=$(R13)/layout/eco \
	  HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_r13/report.json
	@diff <(grep -v '^#' $(BUILD)/views/$(TOP).lef) <(grep -v '^#' $(R13_VIEWS)/$(TOP).lef) > $(R13_VIEWS)/lef_diff.txt \
	  && echo "release 1.3 LEF is the same as release 1.2's, the header comment aside" \
	  || { echo "release 1.3 LEF differs from release 1.2's ($$(grep -c '^[<>]' $(R13_VIEWS)/lef_diff.txt) lines, $(R13_VIEWS)/lef_diff.txt)"; exit 1; }
