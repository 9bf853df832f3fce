# The wide-RAM derivative (release 1.6): release 1.3's function at the
# 1105.92 MHz grade in the L, with the channel-estimate buffer in two
# 256x256 macros and the reorder buffer in one 256x128 macro, on base
# layers of its own
#
# The derivative runs the base's own rules and scripts in a make of its own,
# with its build folder under $(WIDE) and only the settings below changed.
# Everything not named here (constraints, synthesis settings, outline, grid,
# tree, repair, closure and recovery ECOs) is the base's.

WIDE_CONFIG := signoff/$(TOP)_wide.toml
WIDE_RECOVERED_CONFIG := signoff/$(TOP)_wide_recovered.toml

# Settings of the derivative
# - its RTL, release 1.3's copy with the RAM change (eco/wide.mk)
# - the RAM set, in synthesis, every layout stage and the own checks
# - the pins of the base's floorplan, to the database unit
# - the spare plan with the base's reach and the edge keep and gap fill
# - a closure ECO that times sign-off's extraction and reads the constraints
#   after it, as releases 1.4 and 1.5 do (flow/eco.tcl)
WIDE_SETTINGS = BUILD=$(WIDE) KIT=$(KIT) \
  DESIGN_JSON=$(WIDE_SOURCE)/design.json RAM_SET=wide MACROS="$(WIDE_MACROS)" CHECK_MACROS="$(WIDE_MACROS)" \
  PIN_PLACES_DEF=$(FLOW_RESULTS)/1_floorplan.def SPARE_PLAN=flow/spare_plan_edge.txt \
  GRADE_ECO_SPEF=$(WIDE)/flow/5_fill_openroad.spef ECO_SDC_ON_PARASITICS=1 \
  HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_wide_recovered/report.json
WIDE_MAKE = $(MAKE) --no-print-directory $(WIDE_SETTINGS)

.PHONY: wide-inputs wide-place wide wide-recover wide-picture wide-layout \
        wide-check-floorplan wide-floorplan-test wide-trial signoff-wide signoff-wide-recovered own-checks-wide own-checks-wide-recovered views-wide wide-reports

# The patched sources, the outline basis and the base's floorplan come
# first, from this make
wide-inputs: wide-source floorplan

wide-place: wide-inputs
	$(WIDE_MAKE) place

wide: wide-inputs
	$(WIDE_MAKE) gds picture

wide-recover: wide
	$(WIDE_MAKE) recover

WIDE_PICTURE := placement-picture PICTURE_LAYOUT="the wide-RAM derivative's recovered layout"

wide-picture: wide-recover
	$(WIDE_MAKE) $(WIDE_PICTURE)

# The layout alone, for make signoff, which builds the shared inputs first
# and then this beside the other layouts
wide-layout:
	$(WIDE_MAKE) gds picture recover
	$(WIDE_MAKE) $(WIDE_PICTURE)

wide-check-floorplan: wide-place
	$(WIDE_MAKE) check-floorplan

# The check must fail on a pin source whose die is one placement step
# narrower, as an outline rule on a smaller basis would give it
WIDE_CHECKS_TEST := $(BUILD)/wide_checks_test

wide-floorplan-test: wide-place
	@mkdir -p $(WIDE_CHECKS_TEST)
	@sed -E '/^DIEAREA/s/ 259200 / 258390 /g' $(FLOW_RESULTS)/1_floorplan.def > $(WIDE_CHECKS_TEST)/narrow_die.def
	@grep -q '^DIEAREA.* 258390 ' $(WIDE_CHECKS_TEST)/narrow_die.def || { echo "wide-floorplan-test: no die to narrow"; exit 1; }
	@if $(WIDE_MAKE) check-floorplan CHECK_PIN_SOURCE=$(WIDE_CHECKS_TEST)/narrow_die.def > $(WIDE_CHECKS_TEST)/narrow_die.log 2>&1; then \
	  echo "wide-floorplan-test: the check passed a pin source with another die"; exit 1; \
	fi
	@grep -q '^  FAIL  pin_source_die' $(WIDE_CHECKS_TEST)/narrow_die.log \
	  || { tail -n 20 $(WIDE_CHECKS_TEST)/narrow_die.log; echo "wide-floorplan-test: the check failed, but not on the die"; exit 1; }
	@grep -h '^  FAIL' $(WIDE_CHECKS_TEST)/narrow_die.log
	@echo "wide-floorplan-test: the check fails on a pin source with another die, as it must"

# Placement trial
# The derivative's placement beside release 1.2's, both timed by unit group
# at SS on placement estimates and both globally routed for the congestion
# in the channels at the RAMs' pin edges
WIDE_TRIAL_LAYOUTS = wide=$(WIDE)/flow/3_place.odb L=$(FLOW_RESULTS)/3_place.odb

wide-trial: wide-place place
	$(MAKE) --no-print-directory placed-groups PLACED_GROUPS="$(WIDE_TRIAL_LAYOUTS)" \
	  MACROS="fakeram_256x64 $(WIDE_MACROS)" PLACED_GROUPS_DIR=$(WIDE)/reports_placed \
	  PLACED_GROUPS_OUT=runs/r30_wide_placed_groups.txt
	$(MAKE) --no-print-directory pin-edge-congestion PLACED_GROUPS="$(WIDE_TRIAL_LAYOUTS)" \
	  PLACED_GROUPS_DIR=$(WIDE)/reports_placed PIN_EDGE_OUT=runs/r30_wide_pin_edges.txt

signoff-wide: wide
	signoff run $(WIDE_CONFIG) $(SIGNOFF_FLAGS)

signoff-wide-recovered: wide-recover
	signoff run $(WIDE_RECOVERED_CONFIG) $(SIGNOFF_FLAGS)

# Own checks of both levels: the base's, run on the derivative's layouts,
# and the spare report against its plan
own-checks-wide: wide
	@failed=""; \
	$(WIDE_MAKE) own-checks || failed="$$failed own-checks"; \
	$(WIDE_MAKE) spare-report || failed="$$failed spare-report"; \
	if [ -n "$$failed" ]; then echo "own checks of the wide-RAM derivative failed:$$failed"; exit 1; fi

own-checks-wide-recovered: wide-recover
	@failed=""; \
	$(WIDE_MAKE) own-checks-recovered || failed="$$failed own-checks-recovered"; \
	$(WIDE_MAKE) vt-mix VT_MIX_INPUT=$(WIDE)/eco/recovered.def VT_MIX_RECOVERED=1 || failed="$$failed vt-mix"; \
	$(WIDE_MAKE) spare-report SPARE_REPORT_DEF=$(WIDE)/eco/recovered.def || failed="$$failed spare-report"; \
	if [ -n "$$failed" ]; then echo "own checks of the wide-RAM derivative's recovered layout failed:$$failed"; exit 1; fi

# Hand-off views from the derivative's recovered layout, timed beside its
# sign-off run. The outline and pins of its LEF must equal release 1.2's,
# and any difference in the obstructions is listed.
views-wide: wide-recover
	$(WIDE_MAKE) views handoff-timing
	@$(MAKE) --no-print-directory views
	$(PYTHON) flow/lef_compare.py --base $(BUILD)/views/$(TOP).lef --grade $(WIDE)/views/$(TOP).lef \
	  --out $(WIDE)/views/lef_compare.txt

# Cause reports for the cost and gain against release 1.3: hold buffers by
# class and the tree on the closed layout, power by group and slack by
# path group on the hand-off views
wide-reports: views-wide
	$(WIDE_MAKE) hold-report tree-report power-report group-slack

# More DRC draws of the recovered layout, each a sign-off DRC run with its
# own seed, and the windows that all runs reached (as run 28 did for the
# rectangle). Two draws at a time on WIDE_SEED_CORES cores each.
WIDE_DRC_SEEDS := 101 202 303 404 505 606 707 808
WIDE_DRC_DIR := $(BUILD)/wide/drc_seeds
WIDE_DRC_RUNS = $(addprefix $(WIDE_DRC_DIR)/,$(WIDE_DRC_SEEDS))
WIDE_SEED_CORES ?= 4

.PHONY: wide-drc-seeds wide-drc-windows

wide-drc-seeds: $(addsuffix /drc.done,$(WIDE_DRC_RUNS))

$(WIDE_DRC_DIR)/%/drc.done: $(BUILD)/wide/eco/recovered.gds
	@mkdir -p $(WIDE_DRC_DIR)
	signoff run $(WIDE_RECOVERED_CONFIG) --only drc --seed $* -j $(WIDE_SEED_CORES) \
	  --out $(WIDE_DRC_DIR)/$* > $(WIDE_DRC_DIR)/$*.log 2>&1 \
	  || { tail -n 5 $(WIDE_DRC_DIR)/$*.log; exit 1; }
	@touch $@

wide-drc-windows: wide-drc-seeds
	$(PYTHON_EXE) flow/drc_windows.py $(BUILD)/signoff/$(TOP)_wide $(BUILD)/signoff/$(TOP)_wide_recovered \
	  $(WIDE_DRC_RUNS) > $(WIDE_DRC_DIR)/windows.txt
	@cat $(WIDE_DRC_DIR)/windows.txt
