# Clock tree, routing, filler, ECO, GDS and picture of the layout flow

OPENROAD ?= openroad
PYTHON ?= python3
BACK_COMMON := $(FLOW_COMMON) $(FLOW_SDC) /opt/signoff/sdc.tcl

.PHONY: cts route finish eco gds picture clock-report

cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/5_fill.odb
eco: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds
picture: $(FLOW_RESULTS)/$(TOP).png

$(FLOW_RESULTS)/4_cts.inputs: FORCE $(FLOW_RESULTS)/3_place.odb
	$(call content_stamp,$@,flow/cts.tcl flow/clock_report.tcl tools/hooks/back_cts.tcl $(BACK_COMMON) $(FLOW_RESULTS)/3_place.odb,$(PNR) -version)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_cts.inputs
	$(call flow_stage,4_cts,flow/cts.tcl)

$(FLOW_RESULTS)/5_route.inputs: FORCE $(FLOW_RESULTS)/4_cts.odb
	$(call content_stamp,$@,flow/route.tcl tools/hooks/back_route.tcl $(BACK_COMMON) $(FLOW_RESULTS)/4_cts.odb,$(PNR) -version)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.inputs
	$(call flow_stage,5_route,flow/route.tcl)

$(FLOW_RESULTS)/5_fill.inputs: FORCE $(FLOW_RESULTS)/5_route.odb
	$(call content_stamp,$@,flow/finish.tcl flow/clock_report.tcl $(BACK_COMMON) $(FLOW_RESULTS)/5_route.odb,$(PNR) -version)

$(FLOW_RESULTS)/5_fill.odb $(FLOW_RESULTS)/5_fill.spef &: $(FLOW_RESULTS)/5_fill.inputs
	$(call flow_stage,5_fill,flow/finish.tcl)

# Parasitics for the ECO
# The finish stage writes the router's extraction of the filled layout,
# and the ECO times that. A grade may name sign-off's extraction of the
# same layout instead (flow/fast.mk): OpenROAD's, with the kit's via
# resistances, as for the recovery and the hand-off views.
# ECO_SPEF is exported, so a make of a grade would inherit the base's from
# its caller; the grade names its own as GRADE_ECO_SPEF.
ECO_SPEF := $(or $(GRADE_ECO_SPEF),$(FLOW_RESULTS)/5_fill.spef)
export ECO_SPEF

$(FLOW_RESULTS)/5_fill_openroad.spef: $(FLOW_RESULTS)/5_fill.odb flow/views.tcl
	@mkdir -p $(FLOW_LOGS)
	@echo "extraction of $(FLOW_RESULTS)/5_fill.def"
	@VIEW=parasitics VIEW_OUT=$@ VIEW_DEF=$(FLOW_RESULTS)/5_fill.def VIEW_LEFS="$(LAYOUT_LEFS)" VIEW_RULES=$(EXTRACTION_RULES) \
	  VIEW_VIA_RC=$(PLATFORM_DIR)/setRC.tcl $(OPENROAD) -exit flow/views.tcl > $(FLOW_LOGS)/5_fill_openroad.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/5_fill_openroad.log; rm -f $@; exit 1; }

$(FLOW_RESULTS)/6_final.inputs: FORCE $(FLOW_RESULTS)/5_fill.odb $(ECO_SPEF)
	$(call content_stamp,$@,flow/eco.tcl flow/eco_round.tcl flow/clock_report.tcl tools/hooks/back_eco.tcl $(BACK_COMMON) $(FLOW_RESULTS)/5_fill.odb $(ECO_SPEF),$(PNR) -version$(if $(ECO_SDC_ON_PARASITICS),; echo "constraints after the extraction")$(if $(ECO_HOLD_MARGIN),; echo "hold margin $(ECO_HOLD_MARGIN) ps")$(if $(ECO_HOLD_ROUNDS),; echo "hold rounds $(ECO_HOLD_ROUNDS)"))

$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/final.v &: $(FLOW_RESULTS)/6_final.inputs
	$(call flow_stage,6_final,flow/eco.tcl)

# GDS
# The cells stay instances of the platform's layouts. The RAMs have no
# layout and stay empty, as black boxes.
BACK_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BACK_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def flow/gds.py
	@mkdir -p $(FLOW_LOGS)
	$(PYTHON) flow/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(BACK_LEFS)) $(addprefix --gds ,$(BACK_GDS)) \
	  --allow-empty 'fakeram7?_.*' --out $@ > $(FLOW_LOGS)/6_gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/6_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(FLOW_LOGS)/6_gds.log

$(FLOW_RESULTS)/$(TOP).png: $(FLOW_RESULTS)/6_final.def flow/picture.tcl
	@mkdir -p $(FLOW_LOGS)
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_RESULTS) FLOW_HOME=$(FLOW_HOME) PICTURE=$@ \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_LOGS)/6_picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/6_picture.log; rm -f $@; exit 1; }
	@test -s $@

# Clock latency and skew at any stage, by default the final one
CLOCK_REPORT_DB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_REPORT := $(FLOW_LOGS)/clock_$(basename $(notdir $(CLOCK_REPORT_DB))).rpt

clock-report: $(CLOCK_REPORT_DB)
	@mkdir -p $(FLOW_LOGS)
	RESULTS_DIR=$(FLOW_RESULTS) FUNC_SDC=$(FLOW_SDC) CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) \
	  $(PNR) -exit flow/clock_report.tcl > $(CLOCK_REPORT) 2>&1 || { tail -n 20 $(CLOCK_REPORT); exit 1; }
	@sed -n '/^clock  /,$$p' $(CLOCK_REPORT)
