# The low-power derivative (release 1.7): release 1.3's function at the
# 1105.92 MHz grade in the L with the eight RAMs, with fewer registers
# clocked on every cycle, on base layers of its own
#
# The derivative runs the base's own rules and scripts in a make of its own,
# with its build folder under $(LP) and only the settings below changed.
# Everything not named here (constraints, synthesis settings, outline, RAM
# places, grid, tree, repair and recovery ECO) is the base's.

LP_CONFIG := signoff/$(TOP)_lp.toml
LP_RECOVERED_CONFIG := signoff/$(TOP)_lp_recovered.toml

# Settings of the derivative
# - its RTL, release 1.3's copy with the power changes (eco/lp.mk)
# - the pins of the base's floorplan, to the database unit
# - the spare plan with the base's reach and the edge keep and gap fill
# - a closure ECO that times sign-off's extraction and reads the constraints
#   after it, as releases 1.4 to 1.6 do, and that repairs hold to 9 ps in
#   up to three rounds, each timed on the routed wires, since release 1.6's
#   ECO route took 4 ps of the 5 ps that it repaired to at FF, and this
#   derivative's first round's route 7 of 9 (flow/eco.tcl)
LP_SETTINGS = BUILD=$(LP) KIT=$(KIT) \
  DESIGN_JSON=$(LP_SOURCE)/design.json \
  PIN_PLACES_DEF=$(FLOW_RESULTS)/1_floorplan.def SPARE_PLAN=flow/spare_plan_edge.txt \
  GRADE_ECO_SPEF=$(LP)/flow/5_fill_openroad.spef ECO_SDC_ON_PARASITICS=1 ECO_HOLD_MARGIN=9 ECO_HOLD_ROUNDS=3 \
  HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_lp_recovered/report.json
LP_MAKE = $(MAKE) --no-print-directory $(LP_SETTINGS)

.PHONY: lp-inputs lp-place lp lp-recover lp-picture lp-layout lp-check-floorplan lp-trial \
        signoff-lp signoff-lp-recovered own-checks-lp own-checks-lp-recovered views-lp lp-reports lp-issue-profiles

# The patched sources, the outline basis and the base's floorplan come
# first, from this make
lp-inputs: lp-source floorplan

lp-place: lp-inputs
	$(LP_MAKE) place

lp: lp-inputs
	$(LP_MAKE) gds picture

lp-recover: lp
	$(LP_MAKE) recover

LP_PICTURE := placement-picture PICTURE_LAYOUT="the low-power derivative's recovered layout"

lp-picture: lp-recover
	$(LP_MAKE) $(LP_PICTURE)

# The layout alone, for make signoff, which builds the shared inputs first
# and then this beside the other layouts
lp-layout:
	$(LP_MAKE) gds picture recover
	$(LP_MAKE) $(LP_PICTURE)

lp-check-floorplan: lp-place
	$(LP_MAKE) check-floorplan

# Placement trial
# The derivative's placement beside release 1.2's, timed by unit group at
# SS on placement estimates, and both placed designs' power at the workload
LP_TRIAL_LAYOUTS = lp=$(LP)/flow/3_place.odb L=$(FLOW_RESULTS)/3_place.odb

lp-trial: lp-place place
	$(MAKE) --no-print-directory placed-groups PLACED_GROUPS="$(LP_TRIAL_LAYOUTS)" \
	  PLACED_GROUPS_DIR=$(LP)/reports_placed PLACED_GROUPS_OUT=runs/r33_lp_placed_groups.txt
	$(MAKE) --no-print-directory power-compare POWER_BEFORE=base-place POWER_AFTER=lp-place \
	  POWER_COMPARE_OUT=runs/r33_lp_placed_power.txt

signoff-lp: lp
	signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS)

signoff-lp-recovered: lp-recover
	signoff run $(LP_RECOVERED_CONFIG) $(SIGNOFF_FLAGS)

# Own checks of both levels: the base's, run on the derivative's layouts,
# the spare report against its plan, and the power breakdown against
# release 1.3's
own-checks-lp: lp
	@failed=""; \
	$(LP_MAKE) own-checks || failed="$$failed own-checks"; \
	$(LP_MAKE) spare-report || failed="$$failed spare-report"; \
	if [ -n "$$failed" ]; then echo "own checks of the low-power derivative failed:$$failed"; exit 1; fi

own-checks-lp-recovered: lp-recover
	@failed=""; \
	$(LP_MAKE) own-checks-recovered || failed="$$failed own-checks-recovered"; \
	$(LP_MAKE) vt-mix VT_MIX_INPUT=$(LP)/eco/recovered.def VT_MIX_RECOVERED=1 || failed="$$failed vt-mix"; \
	$(LP_MAKE) spare-report SPARE_REPORT_DEF=$(LP)/eco/recovered.def || failed="$$failed spare-report"; \
	$(MAKE) --no-print-directory power-compare POWER_BEFORE=r13 POWER_AFTER=lp-rec || failed="$$failed power-compare"; \
	if [ -n "$$failed" ]; then echo "own checks of the low-power derivative's recovered layout failed:$$failed"; exit 1; fi

# Hand-off views from the derivative's recovered layout, timed beside its
# sign-off run. The outline and pins of its LEF must equal release 1.2's.
views-lp: lp-recover
	$(LP_MAKE) views handoff-timing
	@$(MAKE) --no-print-directory views
	$(PYTHON) flow/lef_compare.py --base $(BUILD)/views/$(TOP).lef --grade $(LP)/views/$(TOP).lef \
	  --out $(LP)/views/lef_compare.txt

# Cause reports for the cost and gain against release 1.3
lp-reports: views-lp
	$(LP_MAKE) hold-report tree-report power-report group-slack gate-report

# The enables in each cycle of an issue, on release 1.3's RTL and on the
# derivative's, with the gates of each one's recovered layout
lp-issue-profiles: power-r13 power-lp-rec
	$(MAKE) --no-print-directory issue-profile
	$(MAKE) --no-print-directory issue-profile ISSUE_PROFILE_NAME=lp ISSUE_PROFILE_SOURCE=$(LP_SOURCE) \
	  ISSUE_PROFILE_GATES=$(POWER_DIR)/lp-rec/tables/gates.tsv
