# The 1228.8 MHz grade (release 1.4): release 1.3's function closed at the
# faster core clock on base layers of its own, in the base's outline and
# with its pins
#
# The grade runs the base's own rules and scripts in a make of its own,
# with its build folder under $(FAST) and only the settings below changed.
# Everything not named here (synthesis settings, floorplan, grid, tree,
# repair, closure and recovery ECOs) is the base's.

FAST := $(BUILD)/fast
FAST_CONFIG := signoff/$(TOP)_fast.toml
FAST_RECOVERED_CONFIG := signoff/$(TOP)_fast_recovered.toml

# Settings of the grade
# - the RTL and testbench of release 1.3 (the patched copy, eco/r13.mk)
# - the constraints of the grade (constraints/fast/), which differ from the
#   base's only in the core period and the crossing bounds (make sdc-grades)
# - a spare plan with the reach of the faster clock and the edge keep
# - the pins of the base's floorplan, to the database unit
# - a closure ECO that times sign-off's extraction (OpenROAD's) and reads the
#   constraints after it, so that its port budgets count from the register
#   that sign-off counts from (flow/eco.tcl)
FAST_SETTINGS = BUILD=$(FAST) KIT=$(KIT) \
  DESIGN_JSON=$(R13_SOURCE)/design.json \
  SYNTH_SDC=constraints/fast/func.sdc FLOW_SDC=constraints/fast/func.sdc VIEWS_SDC_DIR=constraints/fast \
  SPARE_PLAN=flow/spare_plan_fast.txt PIN_PLACES_DEF=$(FLOW_RESULTS)/1_floorplan.def \
  GRADE_ECO_SPEF=$(FAST)/flow/5_fill_openroad.spef ECO_SDC_ON_PARASITICS=1 \
  REPORT_SDC=constraints/fast/func.sdc HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_fast_recovered/report.json
FAST_MAKE = $(MAKE) --no-print-directory $(FAST_SETTINGS)

.PHONY: fast-inputs fast-place fast fast-recover fast-layout fast-reports signoff-fast signoff-fast-recovered \
        own-checks-fast own-checks-fast-recovered views-fast fast-picture sdc-grades sdc-grades-test lef-compare-test

# The patched sources and the base's floorplan come first, from this make
fast-inputs: r13-source floorplan

fast-place: fast-inputs
	$(FAST_MAKE) place

fast: fast-inputs
	$(FAST_MAKE) gds picture

fast-recover: fast
	$(FAST_MAKE) recover

FAST_PICTURE := placement-picture PICTURE_LAYOUT="the 1228.8 MHz grade's recovered layout"

fast-picture: fast-recover
	$(FAST_MAKE) $(FAST_PICTURE)

# The layout alone, for make signoff, which builds the shared inputs first
# and then this beside the other layouts
fast-layout:
	$(FAST_MAKE) gds picture recover
	$(FAST_MAKE) $(FAST_PICTURE)

signoff-fast: fast
	signoff run $(FAST_CONFIG) $(SIGNOFF_FLAGS)

signoff-fast-recovered: fast-recover
	signoff run $(FAST_RECOVERED_CONFIG) $(SIGNOFF_FLAGS)

# Own checks of both levels: the base's, run on the grade's layouts, and the
# spare report against the grade's plan
own-checks-fast: fast
	@failed=""; \
	$(FAST_MAKE) own-checks || failed="$$failed own-checks"; \
	$(FAST_MAKE) spare-report || failed="$$failed spare-report"; \
	if [ -n "$$failed" ]; then echo "own checks of the 1228.8 MHz grade failed:$$failed"; exit 1; fi

own-checks-fast-recovered: fast-recover
	@failed=""; \
	$(FAST_MAKE) own-checks-recovered || failed="$$failed own-checks-recovered"; \
	$(FAST_MAKE) vt-mix VT_MIX_INPUT=$(FAST)/eco/recovered.def VT_MIX_RECOVERED=1 || failed="$$failed vt-mix"; \
	$(FAST_MAKE) spare-report SPARE_REPORT_DEF=$(FAST)/eco/recovered.def || failed="$$failed spare-report"; \
	if [ -n "$$failed" ]; then echo "own checks of the 1228.8 MHz grade's recovered layout failed:$$failed"; exit 1; fi

# Cause reports for the cost against release 1.3: hold buffers by class and
# the tree on the closed layout, power and slack by path group on the
# hand-off views
fast-reports: views-fast
	$(FAST_MAKE) hold-report tree-report power-report group-slack

# Hand-off views from the grade's recovered layout, timed beside its
# sign-off run. The outline and pins of its LEF must equal release 1.2's,
# and any difference in the obstructions is listed.
views-fast: fast-recover
	$(FAST_MAKE) views handoff-timing
	@$(MAKE) --no-print-directory views
	$(PYTHON) flow/lef_compare.py --base $(BUILD)/views/$(TOP).lef --grade $(FAST)/views/$(TOP).lef \
	  --out $(FAST)/views/lef_compare.txt

# Constraints of the grades
# The grade's SDC files may differ from the base's only in the lines that
# the grade changes: the core clock's period and the crossing bounds.
SDC_GRADE_PAIRS := constraints/func.sdc:constraints/fast/func.sdc constraints/shift.sdc:constraints/fast/shift.sdc

sdc-grades:
	@for pair in $(SDC_GRADE_PAIRS); do \
	  python3 flow/sdc_grades.py --base $${pair%%:*} --grade $${pair##*:} || exit 1; \
	done

# The comparison must fail on a grade file that changes anything else
sdc-grades-test:
	@mkdir -p $(FAST)/sdc_test
	@sed 's/-max 450 \$$re_inputs/-max 440 $$re_inputs/' constraints/fast/func.sdc > $(FAST)/sdc_test/func.sdc
	@if python3 flow/sdc_grades.py --base constraints/func.sdc --grade $(FAST)/sdc_test/func.sdc > $(FAST)/sdc_test/report.txt; then \
	  echo "sdc-grades passed a grade file with a changed RE input budget"; exit 1; fi
	@grep -q 're_inputs' $(FAST)/sdc_test/report.txt || { echo "sdc-grades failed, but not on the changed line"; exit 1; }
	@echo "sdc-grades test: the comparison fails on a changed RE input budget"

# The abstract comparison must fail on a pin moved by one M4 track
lef-compare-test: $(BUILD)/views/$(TOP).lef
	@mkdir -p $(FAST)/lef_test
	@sed 's/RECT  155.34 88.368 155.424 88.392/RECT  155.34 88.416 155.424 88.44/' $< > $(FAST)/lef_test/moved_pin.lef
	@! cmp -s $< $(FAST)/lef_test/moved_pin.lef || { echo "lef-compare-test: the pin to move was not found"; exit 1; }
	@if $(PYTHON) flow/lef_compare.py --base $< --grade $(FAST)/lef_test/moved_pin.lef --out $(FAST)/lef_test/report.txt > /dev/null; then \
	  echo "lef-compare passed an abstract with a moved pin"; exit 1; fi
	@grep -q '^FAIL pin ce_tdata\[0\] differs' $(FAST)/lef_test/report.txt || { echo "lef-compare failed, but not on the moved pin"; exit 1; }
	@echo "lef-compare test: the comparison fails on a pin moved by one M4 track"
