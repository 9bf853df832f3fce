# Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC

PYTHON ?= python3

# Views come from the recovered database. Point VIEWS_FROM at another
# layout's stem (with VIEWS_NETLIST) to take them from there.
VIEWS_DIR := $(BUILD)/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_FROM ?= $(BUILD)/eco/recovered
VIEWS_NETLIST ?= $(VIEWS_FROM).v
VIEWS_CORNERS := SS TT FF

LAYOUT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds \
              $(VIEWS_DIR)/$(TOP).lef \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
              $(VIEWS_DIR)/$(TOP).v \
              $(VIEWS_DIR)/func.sdc \
              $(VIEWS_DIR)/shift.sdc \
              $(VIEWS_DIR)/model/pucch_model.py

.PHONY: views

views: $(VIEW_FILES)
	@echo "views from $(VIEWS_FROM):"
	@ls -l $(VIEW_FILES)

# $(call view_session,VIEW,OUTPUT,MORE ENVIRONMENT): one session of flow/views.tcl
define view_session
	@mkdir -p $(VIEWS_LOGS)
	@echo "view $(1): $(2)"
	@VIEW=$(1) VIEW_OUT=$(2) VIEW_DEF=$(VIEWS_FROM).def VIEW_LEFS="$(LAYOUT_LEFS)" $(3) \
	  $(PNR) -exit flow/views.tcl > $(VIEWS_LOGS)/$(notdir $(2)).log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/$(notdir $(2)).log; rm -f $(2); exit 1; }
	@test -s $(2) || { echo "$(2) was not written"; exit 1; }
endef

# Every view of the layout is rewritten when the DEF's content changes
$(VIEWS_DIR)/layout.inputs: FORCE $(VIEWS_FROM).def
	$(call content_stamp,$@,$(VIEWS_FROM).def flow/views.tcl,$(PNR) -version)

# Copies
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_FROM).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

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
# The kit has one set of extraction rules, so every corner gets the same
# extraction.
$(VIEWS_DIR)/extracted.spef: $(VIEWS_DIR)/layout.inputs
	$(call view_session,parasitics,$@,VIEW_RULES=$(EXTRACTION_RULES))

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/extracted.spef
	cp $< $@

# Timing models
# Each corner is written in a session of its own, from the functional
# constraints without set_driving_cell.
$(VIEWS_DIR)/model.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	{ echo "# $(FLOW_SDC) without set_driving_cell, written by flow/views.mk"; grep -v '^ *set_driving_cell' $<; } > $@
	@! grep -q '^[^#]*set_driving_cell' $@ || { echo "$@ still sets a driving cell"; rm -f $@; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/layout.inputs $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/model.sdc | kit-libs
	$(call view_session,liberty,$@,VIEW_CORNER=$* VIEW_TOP=$(TOP) VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
	  VIEW_SDC=$(VIEWS_DIR)/model.sdc VIEW_LIBS="$(call kit_libs,$*,RVT LVT SLVT) $(MACRO_LIBS)")

# Bit-exact model
$(VIEWS_DIR)/model/pucch_model.py: model/pucch_model.py model/reference.py
	@mkdir -p $(@D)
	cp model/pucch_model.py model/reference.py $(@D)/
