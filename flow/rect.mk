# The rectangular derivative (release 1.5): release 1.3's function at the
# 1105.92 MHz grade in a 3:2 rectangle, on base layers of its own, for an SoC
# that places the channel estimator beside the block's east edge
#
# The derivative runs the base's own rules and scripts in a make of its own,
# with its build folder under $(RECT) and only the settings below changed.
# Everything not named here (constraints, synthesis settings, grid, tree,
# repair, closure and recovery ECOs) is the base's.

RECT := $(BUILD)/rect
RECT_CONFIG := signoff/$(TOP)_rect.toml
RECT_RECOVERED_CONFIG := signoff/$(TOP)_rect_recovered.toml

# Settings of the derivative
# - the RTL and testbench of release 1.3 (the patched copy, eco/r13.mk)
# - the rectangle and its pin sides (flow/floorplan.tcl, OUTLINE=rect)
# - a spare plan with the base's reach and the grade's edge keep and gap fill
# - a closure ECO that times sign-off's extraction and reads the constraints
#   after it, as the 1228.8 MHz grade's does (flow/eco.tcl)
RECT_SETTINGS = BUILD=$(RECT) KIT=$(KIT) \
  DESIGN_JSON=$(R13_SOURCE)/design.json OUTLINE=rect SPARE_PLAN=flow/spare_plan_edge.txt \
  GRADE_ECO_SPEF=$(RECT)/flow/5_fill_openroad.spef ECO_SDC_ON_PARASITICS=1 \
  HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_rect_recovered/report.json
RECT_MAKE = $(MAKE) --no-print-directory $(RECT_SETTINGS)

.PHONY: rect-inputs rect-place rect rect-recover rect-picture rect-layout rect-reports rect-l-place rect-trial \
        signoff-rect signoff-rect-recovered own-checks-rect own-checks-rect-recovered views-rect

# The patched sources come first, from this make
rect-inputs: r13-source $(OUTLINE_BASIS)

rect-place: rect-inputs
	$(RECT_MAKE) place

rect: rect-inputs
	$(RECT_MAKE) gds picture

rect-recover: rect
	$(RECT_MAKE) recover

RECT_PICTURE := placement-picture PICTURE_LAYOUT="the rectangular derivative's recovered layout"

rect-picture: rect-recover
	$(RECT_MAKE) $(RECT_PICTURE)

# The layout alone, for make signoff, which builds the shared inputs first
# and then this beside the other layouts
rect-layout:
	$(RECT_MAKE) gds picture recover
	$(RECT_MAKE) $(RECT_PICTURE)

# Placement trial
# The derivative's netlist is placed in the L as well, with the same
# settings, and both placements are timed by unit group (make placed-groups)
RECT_L := $(BUILD)/rect_l

rect-l-place: rect-inputs
	$(MAKE) --no-print-directory BUILD=$(RECT_L) KIT=$(KIT) DESIGN_JSON=$(R13_SOURCE)/design.json \
	  SPARE_PLAN=flow/spare_plan_edge.txt place

rect-trial: rect-place rect-l-place
	$(MAKE) --no-print-directory placed-groups PLACED_GROUPS_RECT=$(RECT)/flow/3_place.odb PLACED_GROUPS_L=$(RECT_L)/flow/3_place.odb

signoff-rect: rect
	signoff run $(RECT_CONFIG) $(SIGNOFF_FLAGS)

signoff-rect-recovered: rect-recover
	signoff run $(RECT_RECOVERED_CONFIG) $(SIGNOFF_FLAGS)

# Own checks of both levels: the base's, run on the derivative's layouts,
# and the spare report against its plan
own-checks-rect: rect
	@failed=""; \
	$(RECT_MAKE) own-checks || failed="$$failed own-checks"; \
	$(RECT_MAKE) spare-report || failed="$$failed spare-report"; \
	if [ -n "$$failed" ]; then echo "own checks of the rectangular derivative failed:$$failed"; exit 1; fi

# Cause reports for the cost and gain against release 1.3, as for the grade
rect-reports: views-rect
	$(RECT_MAKE) hold-report tree-report power-report group-slack

# Hand-off views from the derivative's recovered layout, timed beside its
# sign-off run. Its LEF must hold every pin of release 1.2's with the same
# name, layer and shape, and the report lists their places by edge.
views-rect: rect-recover
	$(RECT_MAKE) views handoff-timing
	@$(MAKE) --no-print-directory views
	$(PYTHON) flow/lef_compare.py --shapes-only --base $(BUILD)/views/$(TOP).lef --grade $(RECT)/views/$(TOP).lef \
	  --out $(RECT)/views/lef_compare.txt

own-checks-rect-recovered: rect-recover
	@failed=""; \
	$(RECT_MAKE) own-checks-recovered || failed="$$failed own-checks-recovered"; \
	$(RECT_MAKE) vt-mix VT_MIX_INPUT=$(RECT)/eco/recovered.def VT_MIX_RECOVERED=1 || failed="$$failed vt-mix"; \
	$(RECT_MAKE) spare-report SPARE_REPORT_DEF=$(RECT)/eco/recovered.def || failed="$$failed spare-report"; \
	if [ -n "$$failed" ]; then echo "own checks of the rectangular derivative's recovered layout failed:$$failed"; exit 1; fi

# Floorplan check of the rectangle
# The check must fail on a placement with one ce_* pin moved to the west
# edge and on one with the reorder RAMs moved 60 um west, out of their
# corner. Each copy is written by a short script from the placed database.
RECT_CHECKS_TEST := $(BUILD)/rect_checks_test

.PHONY: rect-floorplan-test lef-shapes-test

rect-floorplan-test:
	@test -r $(RECT)/flow/3_place.odb || { echo "rect-floorplan-test: cannot read $(RECT)/flow/3_place.odb (make rect-place)"; exit 1; }
	@mkdir -p $(RECT_CHECKS_TEST)
	@printf '%s\n' \
	  'read_db $(RECT)/flow/3_place.odb' \
	  'set bterm [[ord::get_db_block] findBTerm {ce_tdata[0]}]' \
	  'set bpin [lindex [$$bterm getBPins] 0]' \
	  'set box [lindex [$$bpin getBoxes] 0]' \
	  'set layer [$$box getTechLayer]' \
	  'set corners [list 0 [$$box yMin] [expr {[$$box xMax] - [$$box xMin]}] [$$box yMax]]' \
	  'odb::dbBPin_destroy $$bpin' \
	  'set bpin [odb::dbBPin_create $$bterm]' \
	  'odb::dbBox_create $$bpin $$layer {*}$$corners' \
	  '$$bpin setPlacementStatus FIRM' \
	  'write_db $(RECT_CHECKS_TEST)/ce_pin_west.odb' > $(RECT_CHECKS_TEST)/ce_pin_west.tcl
	@printf '%s\n' \
	  'read_db $(RECT)/flow/3_place.odb' \
	  'set block [ord::get_db_block]' \
	  'set shift [expr {60 * [$$block getDbUnitsPerMicron]}]' \
	  'foreach inst [$$block getInsts] {' \
	  '  if {[string match u_rob_ram* [$$inst getName]]} {' \
	  '    lassign [$$inst getLocation] x y' \
	  '    $$inst setPlacementStatus PLACED' \
	  '    $$inst setLocation [expr {$$x - $$shift}] $$y' \
	  '    $$inst setPlacementStatus FIRM' \
	  '  }' \
	  '}' \
	  'write_db $(RECT_CHECKS_TEST)/reorder_west.odb' > $(RECT_CHECKS_TEST)/reorder_west.tcl
	@for case in ce_pin_west reorder_west; do \
	  $(PNR) -exit $(RECT_CHECKS_TEST)/$$case.tcl > $(RECT_CHECKS_TEST)/$$case.log 2>&1 \
	    || { tail -n 20 $(RECT_CHECKS_TEST)/$$case.log; exit 1; }; \
	  if OUTLINE=rect RESULTS_DIR=$(RECT)/flow CHECK_DB=$(RECT_CHECKS_TEST)/$$case.odb \
	      $(PNR) -exit flow/check_floorplan.tcl > $(RECT_CHECKS_TEST)/$$case.rpt 2>&1; then \
	    echo "rect-floorplan-test: the check passed $(RECT_CHECKS_TEST)/$$case.odb"; exit 1; fi; \
	done
	@grep -q '^  FAIL  pin_sides .*ce_tdata\[0\]' $(RECT_CHECKS_TEST)/ce_pin_west.rpt \
	  || { echo "rect-floorplan-test: the check failed, but not on the ce_* pin on the west edge"; exit 1; }
	@grep -q '^  FAIL  reorder_rams ' $(RECT_CHECKS_TEST)/reorder_west.rpt \
	  || { echo "rect-floorplan-test: the check failed, but not on the reorder RAMs"; exit 1; }
	@grep -h '^  FAIL' $(RECT_CHECKS_TEST)/ce_pin_west.rpt $(RECT_CHECKS_TEST)/reorder_west.rpt
	@echo "rect-floorplan-test: the check fails on a ce_* pin on the west edge and on reorder RAMs out of their corner"

# Abstract comparison in pin shapes only
# The derivative's abstract is held to the base's with --shapes-only. The
# comparison must pass a copy of the base's LEF with every pin moved (signal
# pins 0.96 um along their edge, supply straps 0.96 um west), and fail a
# copy with one pin widened and one with a pin on another layer.
RECT_LEF_TEST := $(RECT_CHECKS_TEST)/lef_shapes

lef-shapes-test: $(BUILD)/views/$(TOP).lef
	@mkdir -p $(RECT_LEF_TEST)
	@awk -v CONVFMT=%.4f '/^  PIN /{pin = 1} /^  OBS/{pin = 0} \
	  pin && $$1 == "RECT" { \
	    if ($$4 - $$2 > $$5 - $$3) { $$3 += 0.96; $$5 += 0.96 } else { $$2 -= 0.96; $$4 -= 0.96 } \
	    $$0 = "        " $$0 } \
	  { print }' $< > $(RECT_LEF_TEST)/moved_pins.lef
	@$(PYTHON) flow/lef_compare.py --base $< --grade $(RECT_LEF_TEST)/moved_pins.lef \
	  --out $(RECT_LEF_TEST)/moved_pins_places.txt > /dev/null || true
	@test "$$(grep -c '^FAIL pin .* differs' $(RECT_LEF_TEST)/moved_pins_places.txt)" -eq "$$(grep -c '^  PIN ' $<)" \
	  || { echo "lef-shapes-test: not every pin of the moved copy moved"; exit 1; }
	@$(PYTHON) flow/lef_compare.py --shapes-only --base $< --grade $(RECT_LEF_TEST)/moved_pins.lef \
	  --out $(RECT_LEF_TEST)/moved_pins.txt > /dev/null \
	  || { grep '^FAIL' $(RECT_LEF_TEST)/moved_pins.txt | head -n 5; echo "lef-shapes-test: the comparison failed an abstract with every pin moved"; exit 1; }
	@sed 's/RECT  155.34 88.368 155.424 88.392/RECT  155.34 88.368 155.448 88.392/' $< > $(RECT_LEF_TEST)/wide_pin.lef
	@! cmp -s $< $(RECT_LEF_TEST)/wide_pin.lef || { echo "lef-shapes-test: the pin to widen was not found"; exit 1; }
	@if $(PYTHON) flow/lef_compare.py --shapes-only --base $< --grade $(RECT_LEF_TEST)/wide_pin.lef \
	    --out $(RECT_LEF_TEST)/wide_pin.txt > /dev/null; then \
	  echo "lef-shapes-test: the comparison passed an abstract with a widened pin"; exit 1; fi
	@grep -q '^FAIL pin ce_tdata\[0\] shape differs' $(RECT_LEF_TEST)/wide_pin.txt \
	  || { echo "lef-shapes-test: the comparison failed, but not on the widened pin"; exit 1; }
	@sed '/^  PIN out_tlast$$/,/^  END out_tlast$$/s/LAYER M5 ;/LAYER M7 ;/' $< > $(RECT_LEF_TEST)/layer_pin.lef
	@! cmp -s $< $(RECT_LEF_TEST)/layer_pin.lef || { echo "lef-shapes-test: the pin to move to M7 was not found"; exit 1; }
	@if $(PYTHON) flow/lef_compare.py --shapes-only --base $< --grade $(RECT_LEF_TEST)/layer_pin.lef \
	    --out $(RECT_LEF_TEST)/layer_pin.txt > /dev/null; then \
	  echo "lef-shapes-test: the comparison passed an abstract with a pin on another layer"; exit 1; fi
	@grep -q '^FAIL pin out_tlast shape differs' $(RECT_LEF_TEST)/layer_pin.txt \
	  || { echo "lef-shapes-test: the comparison failed, but not on the pin on another layer"; exit 1; }
	@grep -h '^FAIL' $(RECT_LEF_TEST)/wide_pin.txt $(RECT_LEF_TEST)/layer_pin.txt
	@echo "lef-shapes-test: the comparison passes every pin moved, and fails a widened pin and a pin on another layer"
