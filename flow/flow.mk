# Layout flow: floorplan, power grid, scan and placement, then the back half

FLOW_RESULTS := $(BUILD)/flow
FLOW_LOGS := $(FLOW_RESULTS)/logs
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
FLOW_COMMON := flow/setup.tcl

# Settings that a speed grade sets apart from the base (flow/fast.mk): its
# spare plan, the floorplan DEF whose pins it keeps, and whether the ECO
# reads the constraints after the extraction (flow/eco.tcl)
SPARE_PLAN ?= flow/spare_plan.txt
PIN_PLACES_DEF ?=
ECO_SDC_ON_PARASITICS ?=
# The hold margin that the closure ECO repairs to, where it is not its own
# 5 ps, and its rounds of hold repair on the routed wires (flow/eco.tcl)
ECO_HOLD_MARGIN ?=
ECO_HOLD_ROUNDS ?=
# The outline (flow/floorplan.tcl): empty for the L, rect for the derivative
OUTLINE ?=
# The RAM set (flow/setup.tcl): empty for the eight RAMs, wide for the five
# of the wide-RAM derivative. Every stage reads it.
RAM_SET ?=
export RAM_SET

# Outline basis
# The scan netlist's cell area at RTL freeze. flow/outline_basis.tcl measured
# it on the base's synthesis of the frozen RTL, and the build ran it up to
# commit 4552400. The RTL has changed since (the pivot clamp), so the figure
# is kept here and the outline stays where the specification fixes it.
# Every configuration's floorplan and floorplan check read this one file,
# so a make with another build folder takes it from here.
OUTLINE_BASIS_CELLS := 8654.8
OUTLINE_BASIS ?= $(BUILD)/synth/outline_basis.txt
export OUTLINE_BASIS

$(BUILD)/synth/outline_basis.txt: FORCE
	@mkdir -p $(@D)
	@echo "cells_um2 $(OUTLINE_BASIS_CELLS)" | cmp -s - $@ || echo "cells_um2 $(OUTLINE_BASIS_CELLS)" > $@
	@cat $@

.PHONY: floorplan place check-floorplan

floorplan: $(FLOW_RESULTS)/1_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

# $(call flow_stage,STAGE,SCRIPT): one stage in the router, logged with its run time
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "layout stage $(1)"
	@start=$$(date +%s); \
	RESULTS_DIR=$(FLOW_RESULTS) SYNTH_NETLIST=$(FLOW_NETLIST) FUNC_SDC=$(FLOW_SDC) \
	SPARE_PLAN=$(SPARE_PLAN) PIN_PLACES_DEF=$(PIN_PLACES_DEF) ECO_SDC_ON_PARASITICS=$(ECO_SDC_ON_PARASITICS) OUTLINE=$(OUTLINE) \
	$(if $(ECO_HOLD_MARGIN),ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)) $(if $(ECO_HOLD_ROUNDS),ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS)) \
	$(PNR) -exit $(2) > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_LOGS)/$(1).log; rm -f $(FLOW_RESULTS)/$(1).odb; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/$(1).log
endef

# Stages rerun when the content of their inputs changes, never on dates
$(FLOW_RESULTS)/1_floorplan.inputs: FORCE $(FLOW_NETLIST) $(PIN_PLACES_DEF) $(OUTLINE_BASIS)
	$(call content_stamp,$@,flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST) $(PIN_PLACES_DEF) $(OUTLINE_BASIS),$(PNR) -version; echo $(FLOW_HOME)$(if $(OUTLINE),; echo "outline $(OUTLINE)")$(if $(RAM_SET),; echo "RAM set $(RAM_SET)"))

$(FLOW_RESULTS)/1_floorplan.odb: $(FLOW_RESULTS)/1_floorplan.inputs
	$(call flow_stage,1_floorplan,flow/floorplan.tcl)

$(FLOW_RESULTS)/2_1_pdn.inputs: FORCE $(FLOW_RESULTS)/1_floorplan.odb
	$(call content_stamp,$@,flow/pdn.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/1_floorplan.odb,$(PNR) -version$(if $(OUTLINE),; echo "outline $(OUTLINE)"))

$(FLOW_RESULTS)/2_1_pdn.odb: $(FLOW_RESULTS)/2_1_pdn.inputs
	$(call flow_stage,2_1_pdn,flow/pdn.tcl)

$(FLOW_RESULTS)/2_2_scan.inputs: FORCE $(FLOW_RESULTS)/2_1_pdn.odb
	$(call content_stamp,$@,flow/scan.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/2_1_pdn.odb,$(PNR) -version)

$(FLOW_RESULTS)/2_2_scan.odb: $(FLOW_RESULTS)/2_2_scan.inputs
	$(call flow_stage,2_2_scan,flow/scan.tcl)

# The constraints source the sign-off helper, so it counts as an input
$(FLOW_RESULTS)/3_place.inputs: FORCE $(FLOW_RESULTS)/2_2_scan.odb
	$(call content_stamp,$@,flow/place.tcl flow/spares.tcl $(SPARE_PLAN) $(FLOW_COMMON) $(FLOW_RESULTS)/2_2_scan.odb $(FLOW_SDC) /opt/signoff/sdc.tcl,$(PNR) -version)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_place.inputs
	$(call flow_stage,3_place,flow/place.tcl)

# Floorplan and scan targets on the placed design
# The floorplan whose die the check compares, the pin source by default
CHECK_PIN_SOURCE ?= $(PIN_PLACES_DEF)

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(FLOW_LOGS)
	@RESULTS_DIR=$(FLOW_RESULTS) CHECK_DB=$(FLOW_RESULTS)/3_place.odb OUTLINE=$(OUTLINE) PIN_PLACES_DEF=$(CHECK_PIN_SOURCE) \
	$(PNR) -exit flow/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
	status=$$?; grep -E "^  (pass|FAIL|note)|^ +chain|FLOORPLAN CHECK" $(FLOW_LOGS)/check_floorplan.log; \
	grep -q "FLOORPLAN CHECK PASSED" $(FLOW_LOGS)/check_floorplan.log && test $$status -eq 0

-include flow/back.mk

# Spare cells
# The report holds a layout to the spare plan: every island complete, tied
# and clear of the RAM halos, and every logic cell within reach of one.
# The test target feeds it a placement with one cell taken out of an
# island, and passes only if the report fails on that.
SPARE_REPORT_DEF ?= $(FLOW_RESULTS)/6_final.def
SPARE_REPORT_OPTIONS ?=
SPARE_LEFS = $(LAYOUT_LEFS)
SPARE_TEST := $(FLOW_RESULTS)/spare_test

.PHONY: spare-report spare-report-test

spare-report: $(SPARE_REPORT_DEF)
	@mkdir -p $(FLOW_LOGS)
	@python3 flow/spare_report.py --def $< --plan $(SPARE_PLAN) $(addprefix --lef ,$(SPARE_LEFS)) \
	  $(SPARE_REPORT_OPTIONS) > $(FLOW_LOGS)/spares_$(notdir $(basename $<)).rpt; \
	status=$$?; sed -n '/^islands:/,$$p' $(FLOW_LOGS)/spares_$(notdir $(basename $<)).rpt; exit $$status

spare-report-test: $(FLOW_RESULTS)/3_place.def
	@mkdir -p $(SPARE_TEST)
	@grep -v -e '^ *- spare_07_xor2x1_r_0 ' $< > $(SPARE_TEST)/island_short.def
	@if python3 flow/spare_report.py --def $(SPARE_TEST)/island_short.def --plan flow/spare_plan.txt \
	    $(addprefix --lef ,$(SPARE_LEFS)) > $(SPARE_TEST)/island_short.rpt; then \
	  echo "spare report passed a layout with an incomplete island"; exit 1; fi
	@grep -q '^FAIL island 07: mix differs' $(SPARE_TEST)/island_short.rpt \
	  || { echo "spare report failed, but not on the incomplete island"; exit 1; }
	@grep '^FAIL' $(SPARE_TEST)/island_short.rpt
	@echo "spare report test: the report fails on an island without its XOR2"
