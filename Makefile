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
-include tests/unit/wide/wide.mk
-include tests/unit/lp/lp.mk
-include tests/unit/dependent/dependent.mk
-include checks/checks.mk
-include flow/views.mk
-include flow/fast.mk
-include flow/rect.mk
-include flow/wide.mk
-include flow/lp.mk
-include flow/picture.mk
-include flow/reports.mk
-include flow/power.mk
-include eco/eco.mk
-include eco/r13.mk
-include eco/wide.mk
-include eco/lp.mk
-include eco/wide/xread/xread.mk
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
	@echo "make rect      release 1.5: the rectangular derivative to GDS (rect-recover, signoff-rect, views-rect)"
	@echo "make wide      release 1.6: the wide-RAM derivative to GDS (wide-recover, signoff-wide, views-wide)"

clean:
	rm -rf $(BUILD)/*

# Checks run by CI on every landing
CI := $(BUILD)/ci

test: ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI)/function
	$(MAKE) model-check test-dependent test-dependent-mutant

ci-flow: place check-floorplan sdc-grades sdc-grades-test
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.def --out $(CI)/early
	$(MAKE) equiv-layout EQUIV_LAYOUT_NETLIST=$(BUILD)/flow/3_place.v
	$(MAKE) fast-place
	$(FAST_MAKE) check-floorplan
	signoff run $(FAST_CONFIG) --early $(FAST)/flow/3_place.def --out $(CI)/early-fast
	$(MAKE) rect-place
	$(RECT_MAKE) check-floorplan
	signoff run $(RECT_CONFIG) --early $(RECT)/flow/3_place.def --out $(CI)/early-rect
	$(MAKE) wide-check-floorplan wide-floorplan-test
	signoff run $(WIDE_CONFIG) --early $(WIDE)/flow/3_place.def --out $(CI)/early-wide
	$(MAKE) lp-check-floorplan test-lp-lockstep test-lp-lockstep-mutant
	signoff run $(LP_CONFIG) --early $(LP)/flow/3_place.def --out $(CI)/early-lp

# Whole sign-off: every configuration from RTL to GDS, the command's whole
# runs, the project's own checks and the hand-off views. Every step runs, and
# the target fails at the end if any of them failed.
#
# The layouts (the L with its recovery and release 1.3's ECO, the 1228.8 MHz
# grade, the rectangular, wide-RAM and low-power derivatives) are built side
# by side at their pinned four threads. Then three lanes run side by side:
# the whole runs one at a time; the own checks, led by release 1.3's DRC
# draws (two at four cores); and the hand-off views, each of which waits for
# the whole run that its timing comparison reads, and the first for the DRC
# draws too, so that at most a whole run (about 12 cores), one check and one
# view step run together once the draws are done. The steps that read
# several levels (the DRC cover of release 1.3, the LEF comparisons) come
# last. Each step's output goes to $(SIGNOFF_LOGS), with one line here that
# gives its time, its mean cores (processor time over elapsed time) and the
# peak memory of its largest process.
SIGNOFF_PREPARE := kit-libs r13-source wide-source lp-source floorplan
SIGNOFF_LAYOUTS := signoff-layouts-base signoff-layouts-fast signoff-layouts-rect signoff-layouts-wide signoff-layouts-lp
SIGNOFF_RUNS := signoff-closed signoff-recovered signoff-r13 signoff-fast signoff-fast-recovered \
                signoff-rect signoff-rect-recovered signoff-wide signoff-wide-recovered \
                signoff-lp signoff-lp-recovered
# Each view step with the steps it waits for (STEP@WAIT+WAIT)
SIGNOFF_VIEWS := views@signoff-recovered+signoff-drc-seeds handoff-timing@signoff-recovered \
                 views-r13@signoff-r13 views-fast@signoff-fast-recovered views-rect@signoff-rect-recovered \
                 views-wide@signoff-wide-recovered views-lp@signoff-lp-recovered
SIGNOFF_CHECKS := signoff-drc-seeds own-checks own-checks-recovered own-checks-r13 own-checks-fast own-checks-fast-recovered \
                  own-checks-rect own-checks-rect-recovered own-checks-wide own-checks-wide-recovered \
                  own-checks-lp own-checks-lp-recovered \
                  test-wide-wrappers test-wide-wrappers-swap wide-read-hold-x wide-floorplan-test \
                  test-lp-lockstep test-lp-lockstep-mutant power-tests lp-issue-profiles \
                  sdc-grades sdc-grades-test rect-floorplan-test
SIGNOFF_LAST := r13-drc-cover lef-compare-test lef-shapes-test
SIGNOFF_LOGS := $(BUILD)/signoff_logs

# Whole runs apply the release bars, so nothing may be left open
SIGNOFF_FLAGS ?= --release

.PHONY: signoff-layouts-base signoff-layouts-fast signoff-layouts-rect signoff-layouts-wide signoff-layouts-lp signoff-lane-runs signoff-lane-checks signoff-lane-views

# $(call signoff_steps,STEPS): each step in turn, logged, with its time; a
# step leaves STEP.done in $(SIGNOFF_LOGS) when it ends, passed or not.
# $(call signoff_steps_after,STEP@WAIT+WAIT ...): the same, each step once
# the steps that it waits for have ended
define signoff_step_run
	  start=$$(date +%s); \
	  if /usr/bin/time -o $(SIGNOFF_LOGS)/$$step.time -f '%e %U %S %M' \
	      $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then result=passed; \
	  else result=FAILED; echo $$step >> $(SIGNOFF_LOGS)/failed.txt; fi; \
	  usage=$$(tail -n 1 $(SIGNOFF_LOGS)/$$step.time | awk '$$1 > 0 {printf ", %.1f cores, peak %.1f GB", ($$2 + $$3) / $$1, $$4 / 1048576}'); \
	  echo "$$(date +%H:%M) $$step: $$result in $$(( $$(date +%s) - start )) s$$usage$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$step.log | tail -n 1 | sed 's/^/, /')"; \
	  touch $(SIGNOFF_LOGS)/$$step.done
endef

define signoff_steps
	@mkdir -p $(SIGNOFF_LOGS); \
	for step in $(1); do \
	$(signoff_step_run); \
	done
endef

define signoff_steps_after
	@mkdir -p $(SIGNOFF_LOGS); \
	for entry in $(1); do \
	  step=$${entry%%@*}; \
	  for wait in $$(echo $${entry#*@} | tr '+' ' '); do \
	    while [ ! -e $(SIGNOFF_LOGS)/$$wait.done ]; do sleep 20; done; \
	  done; \
	$(signoff_step_run); \
	done
endef

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	start=$$(date +%s); echo "make signoff: started $$(date '+%Y-%m-%d %H:%M')"; \
	$(MAKE) --no-print-directory SIGNOFF_STAGE_STEPS="$(SIGNOFF_PREPARE)" signoff-stage; \
	$(MAKE) --no-print-directory -j 3 $(SIGNOFF_LAYOUTS); \
	$(MAKE) --no-print-directory -j 3 signoff-lane-runs signoff-lane-checks signoff-lane-views; \
	$(MAKE) --no-print-directory SIGNOFF_STAGE_STEPS="$(SIGNOFF_LAST)" signoff-stage; \
	echo "make signoff: ended $$(date '+%Y-%m-%d %H:%M'), $$(( ($$(date +%s) - start) / 60 )) min"; \
	if [ -s $(SIGNOFF_LOGS)/failed.txt ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed.txt)"; exit 1; fi; \
	echo "make signoff: every step passed"

.PHONY: signoff-stage
signoff-stage:
	$(call signoff_steps,$(SIGNOFF_STAGE_STEPS))

# Release 1.3's ECO compares its masks with the recovered layout's GDS, so
# the recovery comes first
signoff-layouts-base:
	$(call signoff_steps,gds picture placement-picture recover r13)

signoff-layouts-fast:
	$(call signoff_steps,fast-layout)

signoff-layouts-rect:
	$(call signoff_steps,rect-layout)

signoff-layouts-wide:
	$(call signoff_steps,wide-layout)

signoff-layouts-lp:
	$(call signoff_steps,lp-layout)

signoff-lane-runs:
	$(call signoff_steps,$(SIGNOFF_RUNS))

signoff-lane-checks:
	$(call signoff_steps,$(SIGNOFF_CHECKS))

signoff-lane-views:
	$(call signoff_steps_after,$(SIGNOFF_VIEWS))

# Release 1.3's DRC draws beside the whole runs, by default two at a time on
# four cores each
SIGNOFF_SEED_JOBS ?= 2
SIGNOFF_SEED_CORES ?= 4

.PHONY: signoff-drc-seeds
signoff-drc-seeds:
	$(MAKE) --no-print-directory -j $(SIGNOFF_SEED_JOBS) r13-drc-seeds R13_SEED_CORES=$(SIGNOFF_SEED_CORES)

signoff-closed:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

own-checks:
	@failed=""; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/flow/final.v || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory vt-mix VT_MIX_INPUT=$(BUILD)/flow/6_final.def || failed="$$failed vt-mix"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory model-check || failed="$$failed model-check"; \
	$(MAKE) --no-print-directory test-dependent || failed="$$failed test-dependent"; \
	$(MAKE) --no-print-directory test-dependent-mutant || failed="$$failed test-dependent-mutant"; \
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

.PHONY: r13 signoff-r13 own-checks-r13 views-r13 r13-reports cause-reports

r13: eco-metal

signoff-r13:
	signoff run $(R13_CONFIG) $(SIGNOFF_FLAGS)

own-checks-r13:
	@failed=""; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(R13)/layout/eco.v || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory mask-compare || failed="$$failed mask-compare"; \
	if [ -n "$$failed" ]; then echo "own checks of release 1.3 failed:$$failed"; exit 1; fi

# Cause reports of release 1.3: hold buffers and the tree on release 1.2's
# closed layout, whose base layers it keeps, and power and slack by path
# group on its own hand-off views
r13-reports: views-r13
	$(MAKE) --no-print-directory hold-report tree-report
	$(MAKE) --no-print-directory group-slack VIEWS_DIR=$(R13_VIEWS) VIEWS_FROM=$(R13)/layout/eco
	$(MAKE) --no-print-directory power-report REPORTS_DIR=$(BUILD)/reports_r13 \
	  POWER_NETLIST=$(R13_VIEWS)/$(TOP).v POWER_SPEF=$(R13_VIEWS)/$(TOP)_all_corners.spef

# Every configuration's cause reports for the release page, with the slack
# by path group and the congestion beside the RAMs' pin edges after the tree
# of release 1.3 and the wide-RAM derivative written to runs/
CAUSE_GROUPS_OUT ?= runs/r39_group_slack.txt
CAUSE_PIN_EDGES_OUT ?= runs/r39_pin_edges.txt

cause-reports: r13-reports fast-reports rect-reports wide-reports lp-reports
	$(MAKE) --no-print-directory pin-edge-congestion PIN_EDGE_OUT=$(CAUSE_PIN_EDGES_OUT) \
	  PLACED_GROUPS="wide=$(WIDE)/flow/4_cts.odb r13=$(FLOW_RESULTS)/4_cts.odb"
	@{ echo "# generated by make cause-reports: worst slack by path group (make group-slack, flow/group_slack.tcl), setup at SS and hold at FF, in ps, on the hand-off views of release 1.3 and of each derivative's recovered layout"; \
	  for views in $(R13_VIEWS) $(RECT)/views $(WIDE)/views $(LP)/views; do \
	    echo; echo "== $$views"; cat $$views/group_slack_setup_SS.txt; echo; cat $$views/group_slack_hold_FF.txt; \
	  done; } > $(CAUSE_GROUPS_OUT).partial
	@mv $(CAUSE_GROUPS_OUT).partial $(CAUSE_GROUPS_OUT)
	@echo "written: $(CAUSE_GROUPS_OUT) $(CAUSE_PIN_EDGES_OUT)"

# The views come from the ECO layout and are timed beside its sign-off run.
# The LEF must be the base's, since metal-only changes keep the abstract.
views-r13:
	$(MAKE) --no-print-directory views handoff-timing VIEWS_DIR=$(R13_VIEWS) VIEWS_FROM=$(R13)/layout/eco \
	  HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_r13/report.json
	@diff <(grep -v '^#' $(BUILD)/views/$(TOP).lef) <(grep -v '^#' $(R13_VIEWS)/$(TOP).lef) > $(R13_VIEWS)/lef_diff.txt \
	  && echo "release 1.3 LEF is the same as release 1.2's, the header comment aside" \
	  || { echo "release 1.3 LEF differs from release 1.2's ($$(grep -c '^[<>]' $(R13_VIEWS)/lef_diff.txt) lines, $(R13_VIEWS)/lef_diff.txt)"; exit 1; }
