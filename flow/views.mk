# Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC

PYTHON ?= python3

# Views come from the recovered database. Point VIEWS_FROM at another
# layout's stem (with VIEWS_NETLIST) to take them from there.
VIEWS_DIR := $(BUILD)/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_FROM ?= $(BUILD)/eco/recovered
VIEWS_NETLIST ?= $(VIEWS_FROM).v
VIEWS_CORNERS := SS TT FF
# The constraints that the hand-off SDC copies come from (a grade's own)
VIEWS_SDC_DIR ?= constraints

LAYOUT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

VIEWS_SPEF := $(VIEWS_DIR)/$(TOP)_all_corners.spef

VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds \
              $(VIEWS_DIR)/$(TOP).lef \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
              $(VIEWS_SPEF) \
              $(VIEWS_DIR)/$(TOP).v \
              $(VIEWS_DIR)/func.sdc \
              $(VIEWS_DIR)/shift.sdc \
              $(VIEWS_DIR)/model/pucch_model.py

.PHONY: views

views: $(VIEW_FILES)
	@echo "views from $(VIEWS_FROM):"
	@ls -l $(VIEW_FILES)

# $(call view_session,VIEW,OUTPUT,MORE ENVIRONMENT[,TOOL]): one session of flow/views.tcl
define view_session
	@mkdir -p $(VIEWS_LOGS)
	@echo "view $(1): $(2)"
	@VIEW=$(1) VIEW_OUT=$(2) VIEW_DEF=$(VIEWS_FROM).def VIEW_LEFS="$(LAYOUT_LEFS)" $(3) \
	  $(or $(4),$(PNR)) -exit flow/views.tcl > $(VIEWS_LOGS)/$(notdir $(2)).log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/$(notdir $(2)).log; rm -f $(2); exit 1; }
	@test -s $(2) || { echo "$(2) was not written"; exit 1; }
endef

# Every view of the layout is rewritten when the DEF's content changes
$(VIEWS_DIR)/layout.inputs: FORCE $(VIEWS_FROM).def
	$(call content_stamp,$@,$(VIEWS_FROM).def flow/views.tcl $(PLATFORM_DIR)/setRC.tcl,$(PNR) -version; $(OPENROAD) -version)

# Copies
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_FROM).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# Constraints
# The project's SDC takes its port budgets from the sign-off installation's
# budget helper. The hand-off copies name the register that the helper picks
# on this layout instead, so they read in any timing session.
$(VIEWS_DIR)/reference_pins.txt: $(VIEWS_DIR)/layout.inputs $(VIEWS_DIR)/$(TOP).v $(VIEWS_SPEF) \
                                 $(VIEWS_SDC_DIR)/func.sdc flow/reference_pins.tcl | kit-libs
	@echo "reference pins: $@"
	@REFERENCE_LIBS="$(foreach corner,SS TT FF,$(corner) {$(call kit_libs,$(corner),RVT LVT SLVT) $(MACRO_LIBS)})" \
	  REFERENCE_NETLIST=$(VIEWS_DIR)/$(TOP).v REFERENCE_TOP=$(TOP) REFERENCE_SPEF=$(VIEWS_SPEF) \
	  REFERENCE_SDC=$(VIEWS_SDC_DIR)/func.sdc REFERENCE_OUT=$@ \
	  $(STA) -no_splash -exit flow/reference_pins.tcl > $(VIEWS_LOGS)/reference_pins.log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/reference_pins.log; rm -f $@; exit 1; }
	@test "$$(wc -l < $@)" -eq 2 || { echo "$@ does not hold one pin for each clock"; rm -f $@; exit 1; }
	@cat $@

$(VIEWS_DIR)/%.sdc: $(VIEWS_SDC_DIR)/%.sdc $(VIEWS_DIR)/reference_pins.txt flow/handoff_sdc.py
	$(PYTHON) flow/handoff_sdc.py --sdc $< --pins $(VIEWS_DIR)/reference_pins.txt \
	  --layout "the layout $(VIEWS_FROM).def" --out $@

# Abstract
# The notch is cut out of the router's abstract, and every routing layer up
# to M8 is closed inside the L but for a band along its edges, where the
# drawn shapes leave the pins open. On M9, which holds the supply pins, only
# other drawn metal would be an obstruction.
$(VIEWS_DIR)/abstract.lef: $(VIEWS_DIR)/layout.inputs
	$(call view_session,abstract,$@)

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/abstract.lef flow/lef_outline.py
	$(PYTHON) flow/lef_outline.py --lef $< --def $(VIEWS_FROM).def \
	  --closed M1 M2 M3 M4 M5 M6 M7 M8 --kept M9 --out $@ > $(VIEWS_LOGS)/lef_outline.log 2>&1 \
	  || { cat $(VIEWS_LOGS)/lef_outline.log; rm -f $@; exit 1; }
	@cat $(VIEWS_LOGS)/lef_outline.log

# Parasitics
# The kit has one set of extraction rules, so one extraction serves every
# corner and is handed off once. OpenROAD's extraction is the one that the
# layout was signed off with, and the router's own gave the same nets up to
# 8% more capacitance (runs/r9_release.rst), so OpenROAD writes this view.
OPENROAD ?= openroad

$(VIEWS_SPEF): $(VIEWS_DIR)/layout.inputs
	$(call view_session,parasitics,$@,VIEW_RULES=$(EXTRACTION_RULES) VIEW_VIA_RC=$(PLATFORM_DIR)/setRC.tcl,$(OPENROAD))

# Timing models
# Each corner is written in a session of its own, from the functional
# constraints without set_driving_cell.
$(VIEWS_DIR)/model.sdc: $(VIEWS_DIR)/func.sdc
	{ echo "# $< without set_driving_cell, written by flow/views.mk"; grep -v '^ *set_driving_cell' $<; } > $@
	@! grep -q '^[^#]*set_driving_cell' $@ || { echo "$@ still sets a driving cell"; rm -f $@; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/layout.inputs $(VIEWS_SPEF) $(VIEWS_DIR)/model.sdc | kit-libs
	$(call view_session,liberty,$@,VIEW_CORNER=$* VIEW_TOP=$(TOP) VIEW_SPEF=$(VIEWS_SPEF) \
	  VIEW_SDC=$(VIEWS_DIR)/model.sdc VIEW_LIBS="$(call kit_libs,$*,RVT LVT SLVT) $(MACRO_LIBS)")

# Bit-exact model
$(VIEWS_DIR)/model/pucch_model.py: model/pucch_model.py model/reference.py
	@mkdir -p $(@D)
	cp model/pucch_model.py model/reference.py $(@D)/

# Hand-off timing
# The views are timed as a chip team would read them, in plain OpenSTA with
# only the kit's Liberty, one mode and corner a session, and set beside the
# recovered layout's sign-off figures.
STA ?= sta
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_recovered/report.json
HANDOFF_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)_$(corner)))
HANDOFF_TIMING := $(VIEWS_DIR)/timing

.PHONY: handoff-timing

handoff-timing: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_TIMING)/$(run).txt) flow/handoff_compare.py
	$(PYTHON) flow/handoff_compare.py --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF_TIMING)/comparison.txt $(filter %.txt,$^)

$(HANDOFF_TIMING)/%.txt: $(VIEWS_DIR)/$(TOP).v $(VIEWS_SPEF) $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc flow/handoff_timing.tcl | kit-libs
	@mkdir -p $(@D)
	@echo "hand-off timing: $*"
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	HANDOFF_LIBS="$(call kit_libs,$(word 2,$(subst _, ,$*)),RVT LVT SLVT) $(MACRO_LIBS)" \
	  HANDOFF_NETLIST=$(VIEWS_DIR)/$(TOP).v HANDOFF_TOP=$(TOP) HANDOFF_SPEF=$(VIEWS_SPEF) \
	  HANDOFF_SDC=$(VIEWS_DIR)/$$mode.sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_OUT=$@ \
	  $(STA) -no_splash -exit flow/handoff_timing.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -n 20 $(@:.txt=.log); rm -f $@; exit 1; }
	@! grep -n "Warning.*\.sdc\|Error" $(@:.txt=.log) || { echo "$*: the hand-off SDC did not read cleanly"; rm -f $@; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }
