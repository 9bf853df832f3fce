# Cause reports of hold repair and of the clock tree

OPENROAD ?= openroad
PYTHON ?= python3

# The reports time REPORT_STEM (.odb, with its .def for extraction) on its
# own extraction, and the tree stage on placement estimates. Hold buffers
# are assigned to the first stage whose DEF holds them.
REPORTS_DIR ?= $(BUILD)/reports_hold
REPORT_STEM ?= $(BUILD)/flow/6_final
REPORT_TREE_STEM ?= $(BUILD)/flow/4_cts
REPORT_ROUTE_STEM ?= $(BUILD)/flow/5_route
REPORT_SDC ?= constraints/func.sdc
REPORT_CORNERS := SS FF
REPORT_SKEW ?= 20

REPORT_NAME := $(notdir $(REPORT_STEM))
REPORT_TREE_NAME := $(notdir $(REPORT_TREE_STEM))
REPORT_SPEF ?= $(REPORTS_DIR)/$(REPORT_NAME).spef
REPORT_LOGS := $(REPORTS_DIR)/logs
REPORT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)
REPORT_INPUTS := $(REPORT_SDC) /opt/signoff/sdc.tcl

.PHONY: hold-report tree-report

# Parasitics
# The same extraction as the hand-off SPEF, with the kit's via resistances
$(REPORT_SPEF): $(REPORT_STEM).def flow/views.tcl
	@mkdir -p $(REPORT_LOGS)
	@echo "extraction: $@"
	@VIEW=parasitics VIEW_OUT=$@ VIEW_DEF=$< VIEW_LEFS="$(REPORT_LEFS)" \
	  VIEW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEW_VIA_RC=$(PLATFORM_DIR)/setRC.tcl \
	  $(OPENROAD) -exit flow/views.tcl > $(REPORT_LOGS)/$(notdir $@).log 2>&1 \
	  || { tail -n 20 $(REPORT_LOGS)/$(notdir $@).log; rm -f $@; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# $(call report_session,SCRIPT,DATABASE,SPEF,CORNER,TAG): one corner of one layout
define report_session
	@mkdir -p $(REPORT_LOGS)
	@echo "$(1) report: $(5)"
	@start=$$(date +%s); \
	REPORT_DB=$(2) REPORT_SPEF=$(3) REPORT_SDC=$(REPORT_SDC) \
	  REPORT_LIBS="$(call kit_libs,$(4),RVT LVT SLVT) $(MACRO_LIBS)" REPORT_CORNER=$(4) \
	  REPORT_PLATFORM=$(PLATFORM_DIR) REPORT_OUT=$(REPORTS_DIR) REPORT_TAG=$(5) \
	  $(PNR) -exit flow/$(1)_report.tcl > $(REPORT_LOGS)/$(1)_$(5).log 2>&1 \
	  || { tail -n 20 $(REPORT_LOGS)/$(1)_$(5).log; exit 1; }; \
	echo "$(1) report $(5) took $$(( $$(date +%s) - start )) s" | tee -a $(REPORT_LOGS)/$(1)_$(5).log
endef

# Hold buffers
$(REPORTS_DIR)/hold_paths_$(REPORT_NAME)_%.tsv: $(REPORT_STEM).odb $(REPORT_SPEF) flow/hold_report.tcl $(REPORT_INPUTS) | kit-libs
	$(call report_session,hold,$(REPORT_STEM).odb,$(REPORT_SPEF),$*,$(REPORT_NAME)_$*)

$(REPORTS_DIR)/hold_paths_$(REPORT_TREE_NAME)_%.tsv: $(REPORT_TREE_STEM).odb flow/hold_report.tcl $(REPORT_INPUTS) | kit-libs
	$(call report_session,hold,$(REPORT_TREE_STEM).odb,,$*,$(REPORT_TREE_NAME)_$*)

HOLD_PATHS := $(foreach corner,$(REPORT_CORNERS),$(REPORTS_DIR)/hold_paths_$(REPORT_NAME)_$(corner).tsv)
HOLD_TREE_PATHS := $(foreach corner,$(REPORT_CORNERS),$(REPORTS_DIR)/hold_paths_$(REPORT_TREE_NAME)_$(corner).tsv)
HOLD_STAGE_DEFS := $(REPORT_TREE_STEM).def $(REPORT_ROUTE_STEM).def $(REPORT_STEM).def

$(REPORTS_DIR)/hold_classes.txt: $(HOLD_PATHS) $(HOLD_TREE_PATHS) $(HOLD_STAGE_DEFS) flow/hold_classes.py
	$(PYTHON) flow/hold_classes.py \
	  $(foreach corner,$(REPORT_CORNERS),--paths $(corner)=$(REPORTS_DIR)/hold_paths_$(REPORT_NAME)_$(corner).tsv) \
	  $(foreach corner,$(REPORT_CORNERS),--tree-paths $(corner)=$(REPORTS_DIR)/hold_paths_$(REPORT_TREE_NAME)_$(corner).tsv) \
	  --stage tree=$(REPORT_TREE_STEM).def --stage route=$(REPORT_ROUTE_STEM).def --stage eco=$(REPORT_STEM).def \
	  --skew $(REPORT_SKEW) --out $(REPORTS_DIR) > $(REPORT_LOGS)/hold_classes.log \
	  || { cat $(REPORT_LOGS)/hold_classes.log; exit 1; }
	@echo "hold classes: $@"

hold-report: $(REPORTS_DIR)/hold_classes.txt

# Clock tree, final and tree stage
$(REPORTS_DIR)/tree_$(REPORT_NAME)_%.txt: $(REPORT_STEM).odb $(REPORT_SPEF) flow/tree_report.tcl $(REPORT_INPUTS) | kit-libs
	$(call report_session,tree,$(REPORT_STEM).odb,$(REPORT_SPEF),$*,$(REPORT_NAME)_$*)

$(REPORTS_DIR)/tree_$(REPORT_TREE_NAME)_%.txt: $(REPORT_TREE_STEM).odb flow/tree_report.tcl $(REPORT_INPUTS) | kit-libs
	$(call report_session,tree,$(REPORT_TREE_STEM).odb,,$*,$(REPORT_TREE_NAME)_$*)

tree-report: $(foreach name,$(REPORT_NAME) $(REPORT_TREE_NAME),$(foreach corner,$(REPORT_CORNERS),$(REPORTS_DIR)/tree_$(name)_$(corner).txt))

# The tree below named clock gates on the final layout, from the database
# alone (cells, places, fanout and net spans)
REPORT_GATES ?= u_ce_ingest.u_beat_gate.u_icg u_re_ingest.u_beat_gate.u_icg
REPORT_GATES_OUT ?= $(REPORTS_DIR)/gates_$(REPORT_NAME).txt

.PHONY: gate-report

$(REPORT_GATES_OUT): $(REPORT_STEM).odb flow/gate_report.tcl
	@mkdir -p $(REPORT_LOGS)
	@REPORT_DB=$< REPORT_GATES="$(REPORT_GATES)" REPORT_OUT_FILE=$@ \
	  $(PNR) -exit flow/gate_report.tcl > $(REPORT_LOGS)/gates_$(REPORT_NAME).log 2>&1 \
	  || { tail -n 20 $(REPORT_LOGS)/gates_$(REPORT_NAME).log; rm -f $@; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }
	@echo "gate report: $@"

gate-report: $(REPORT_GATES_OUT)

# Power by group, clock tree and leakage, at TT and at SS
# The hand-off netlist and SPEF by default; POWER_NETLIST and POWER_SPEF
# name another layout's.
STA ?= sta
POWER_NETLIST ?= $(BUILD)/views/$(TOP).v
POWER_SPEF ?= $(BUILD)/views/$(TOP)_all_corners.spef
POWER_CORNERS := TT SS

.PHONY: power-report

power-report: $(foreach corner,$(POWER_CORNERS),$(REPORTS_DIR)/power_$(corner).txt)
	@cat $^

$(REPORTS_DIR)/power_%.txt: $(POWER_NETLIST) $(POWER_SPEF) flow/power_report.tcl $(REPORT_INPUTS) | kit-libs
	@mkdir -p $(REPORT_LOGS)
	@POWER_LIBS="$(call kit_libs,$*,RVT LVT SLVT) $(MACRO_LIBS)" POWER_NETLIST=$(POWER_NETLIST) POWER_TOP=$(TOP) \
	  POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(REPORT_SDC) POWER_CORNER=$* POWER_OUT=$@ \
	  $(STA) -no_splash -exit flow/power_report.tcl > $(REPORT_LOGS)/power_$*.log 2>&1 \
	  || { tail -n 20 $(REPORT_LOGS)/power_$*.log; rm -f $@; exit 1; }

# Setup slack by unit group on placements side by side, at SS on placement
# estimates: by default the rectangle's and the L's of one netlist
PLACED_GROUPS_RECT ?= $(BUILD)/rect/flow/3_place.odb
PLACED_GROUPS_L ?= $(BUILD)/rect_l/flow/3_place.odb
PLACED_GROUPS ?= rect=$(PLACED_GROUPS_RECT) L=$(PLACED_GROUPS_L)
PLACED_GROUPS_OUT ?= runs/r24_placed_groups.txt
PLACED_GROUPS_DIR ?= $(BUILD)/reports_placed

.PHONY: placed-groups pin-edge-congestion

placed-groups: flow/placed_groups.tcl $(REPORT_INPUTS) | kit-libs
	@mkdir -p $(PLACED_GROUPS_DIR)/logs
	@for layout in $(PLACED_GROUPS); do \
	  tag=$${layout%%=*}; \
	  echo "placed groups: $${layout#*=}"; \
	  REPORT_DB=$${layout#*=} REPORT_SDC=$(REPORT_SDC) \
	    REPORT_LIBS="$(call kit_libs,SS,RVT LVT SLVT) $(MACRO_LIBS)" REPORT_PLATFORM=$(PLATFORM_DIR) \
	    REPORT_OUT=$(PLACED_GROUPS_DIR) REPORT_TAG=$$tag \
	    $(PNR) -exit flow/placed_groups.tcl > $(PLACED_GROUPS_DIR)/logs/placed_groups_$$tag.log 2>&1 \
	    || { tail -n 20 $(PLACED_GROUPS_DIR)/logs/placed_groups_$$tag.log; exit 1; }; \
	done
	@{ echo "# generated by make placed-groups from $(foreach layout,$(PLACED_GROUPS),$(lastword $(subst =, ,$(layout))))"; \
	  for layout in $(PLACED_GROUPS); do echo; cat $(PLACED_GROUPS_DIR)/placed_groups_$${layout%%=*}.txt; done; \
	  } > $(PLACED_GROUPS_OUT).partial
	@mv $(PLACED_GROUPS_OUT).partial $(PLACED_GROUPS_OUT)
	@echo "written: $(PLACED_GROUPS_OUT)"

# Global-route congestion beside each RAM's pin edge, on the same layouts
PIN_EDGE_OUT ?= $(BUILD)/reports_placed/pin_edge_congestion.txt

pin-edge-congestion: flow/pin_edge_congestion.tcl
	@mkdir -p $(PLACED_GROUPS_DIR)/logs
	@for layout in $(PLACED_GROUPS); do \
	  tag=$${layout%%=*}; \
	  echo "pin-edge congestion: $${layout#*=}"; \
	  REPORT_DB=$${layout#*=} REPORT_OUT=$(PLACED_GROUPS_DIR) REPORT_TAG=$$tag \
	    $(PNR) -exit flow/pin_edge_congestion.tcl > $(PLACED_GROUPS_DIR)/logs/pin_edge_$$tag.log 2>&1 \
	    || { tail -n 20 $(PLACED_GROUPS_DIR)/logs/pin_edge_$$tag.log; exit 1; }; \
	done
	@{ echo "# generated by make pin-edge-congestion from $(foreach layout,$(PLACED_GROUPS),$(lastword $(subst =, ,$(layout))))"; \
	  for layout in $(PLACED_GROUPS); do echo; cat $(PLACED_GROUPS_DIR)/pin_edge_congestion_$${layout%%=*}.txt; done; \
	  } > $(PIN_EDGE_OUT).partial
	@mv $(PIN_EDGE_OUT).partial $(PIN_EDGE_OUT)
	@echo "written: $(PIN_EDGE_OUT)"

# Worst slack by path group on the hand-off views (VIEWS_DIR): setup at SS
# and hold at FF, each corner in a session of its own
GROUP_RUNS := setup_SS hold_FF

.PHONY: group-slack

group-slack: $(foreach run,$(GROUP_RUNS),$(VIEWS_DIR)/group_slack_$(run).txt)
	@cat $^

$(VIEWS_DIR)/group_slack_%.txt: $(VIEWS_DIR)/$(TOP).v $(VIEWS_SPEF) $(VIEWS_DIR)/func.sdc flow/group_slack.tcl | kit-libs
	@mkdir -p $(VIEWS_LOGS)
	@check=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	GROUP_LIBS="$(call kit_libs,$(word 2,$(subst _, ,$*)),RVT LVT SLVT) $(MACRO_LIBS)" \
	  GROUP_NETLIST=$(VIEWS_DIR)/$(TOP).v GROUP_TOP=$(TOP) GROUP_SPEF=$(VIEWS_SPEF) GROUP_SDC=$(VIEWS_DIR)/func.sdc \
	  GROUP_CHECK=$$check GROUP_CORNER=$$corner GROUP_OUT=$@ \
	  $(STA) -no_splash -exit flow/group_slack.tcl > $(VIEWS_LOGS)/group_slack_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/group_slack_$*.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }
