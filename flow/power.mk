# Power at the workload, by class and unit (release 1.7)
#
# A breakdown is made for a named layout: the workload run of the bench on
# the layout's netlist gives each net's activity (the simulator's SAIF,
# tools/sim.mk), the timer gives each cell's power at TT with that activity
# (flow/power_breakdown.tcl), on the layout's own extraction when it is
# routed and on placement estimates when it is placed, and
# flow/power_breakdown.py sorts it by class and unit. Every layout is
# measured by the same scripts from the same kind of source.
#
# Layouts, each with its netlist, DEF, the bench and its RAMs:
#   r13        release 1.3's layout (the metal-only ECO on release 1.2's
#              recovered layout), routed
#   base-place release 1.2's placed design, which release 1.3 keeps cell
#              for cell, with release 1.2's bench
#   lp-place   the low-power derivative's placed design
#   lp         the derivative's closed layout, routed
#   lp-rec     the derivative's recovered layout, routed

POWER_DIR := $(BUILD)/power
POWER_SIM_THREADS ?= 4
# Share of the driven nets that may have no activity
POWER_MAX_UNANNOTATED := 0.001
POWER_LIBS_TT = $(call kit_libs,TT,RVT LVT SLVT) $(MACRO_LIBS)
POWER_LEFS = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)
# A placed design has no tree, so its clocks are ideal with the mean slew at
# the registers' clock pins of release 1.3's layout at TT (29.0 ps over 13,308
# pins)
POWER_CLOCK_SLEW := 29
POWER_CELL_MODELS = $(SCAN_MODELS)/cells.v $(SCAN_MODELS)/clock_gates.v $(SCAN_MODELS)/physical.v

POWER_LAYOUTS := r13 base-place lp-place lp lp-rec
POWER_r13_LABEL := release 1.3, routed (metal-only ECO on release 1.2's recovered layout)
POWER_r13_STEM := $(BUILD)/r13/layout/eco
POWER_r13_TB := $(BUILD)/r13/source/tb/lomnica_pucch_tb.sv
POWER_r13_ROUTED := 1
POWER_base-place_LABEL := release 1.2's placed design (placement estimates)
POWER_base-place_STEM := $(BUILD)/flow/3_place
POWER_base-place_TB := tb/lomnica_pucch_tb.sv
POWER_base-place_ROUTED :=
POWER_lp-place_LABEL := low-power derivative, placed design (placement estimates)
POWER_lp-place_STEM := $(BUILD)/lp/flow/3_place
POWER_lp-place_TB := $(BUILD)/lp/source/tb/lomnica_pucch_tb.sv
POWER_lp-place_ROUTED :=
POWER_lp_LABEL := low-power derivative, closed layout, routed
POWER_lp_STEM := $(BUILD)/lp/flow/6_final
POWER_lp_NETLIST := $(BUILD)/lp/flow/final.v
POWER_lp_TB := $(BUILD)/lp/source/tb/lomnica_pucch_tb.sv
POWER_lp_ROUTED := 1
POWER_lp-rec_LABEL := low-power derivative, recovered layout, routed
POWER_lp-rec_STEM := $(BUILD)/lp/eco/recovered
POWER_lp-rec_TB := $(BUILD)/lp/source/tb/lomnica_pucch_tb.sv
POWER_lp-rec_ROUTED := 1

.PHONY: $(addprefix power-,$(POWER_LAYOUTS)) power-compare power-tests

# $(call power_rules,NAME)
define power_rules
POWER_$(1)_NETLIST ?= $$(POWER_$(1)_STEM).v

# Activity: the bench's workload run on the netlist
# The file list is rewritten only when its content changes
$$(POWER_DIR)/$(1)/files.f: FORCE $$(POWER_$(1)_NETLIST) $$(POWER_$(1)_TB) $$(POWER_CELL_MODELS)
	@mkdir -p $$(@D)
	@printf '%s\n' $$(abspath $$(POWER_$(1)_NETLIST) $$(POWER_CELL_MODELS) \
	  $$(foreach macro,$$(MACROS),tb/models/$$(macro).v) rtl/pucch_pkg.sv $$(POWER_$(1)_TB)) > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@

$$(POWER_DIR)/$(1)/activity.saif: $$(POWER_$(1)_NETLIST) $$(POWER_$(1)_TB) $$(POWER_CELL_MODELS)

$$(POWER_DIR)/$(1)/activity.saif: $$(POWER_DIR)/$(1)/files.f
	@echo "power $(1): workload run on $$(POWER_$(1)_NETLIST)"
	@start=$$$$(date +%s); \
	  $$(call power_activity_run,$$<,$$@.tmp,$$(POWER_DIR)/$(1)/activity.log,$$(POWER_SIM_THREADS)); \
	  status=$$$$?; \
	  if [ $$$$status -ne 0 ] || ! grep -q '^BENCH PASS' $$(POWER_DIR)/$(1)/activity.log; then \
	    tail -n 5 $$(POWER_DIR)/$(1)/activity.log; rm -f $$@.tmp; echo "power $(1): the workload run failed"; exit 1; \
	  fi; \
	  echo "power $(1): workload run took $$$$(( $$$$(date +%s) - start )) s"
	@mv $$@.tmp $$@

$$(POWER_DIR)/$(1)/activity.tsv: $$(POWER_DIR)/$(1)/activity.saif flow/power_activity.py
	$$(PYTHON) flow/power_activity.py --saif $$< --scope lomnica_pucch_tb/dut --period-ps 904.22 --out $$@

# Parasitics of a routed layout: the hand-off extraction
$$(POWER_DIR)/$(1)/layout.spef: $$(POWER_$(1)_STEM).def flow/views.tcl
	@mkdir -p $$(@D)
	@VIEW=parasitics VIEW_OUT=$$@ VIEW_DEF=$$< VIEW_LEFS="$$(POWER_LEFS)" \
	  VIEW_RULES=$$(PLATFORM_DIR)/rcx_patterns.rules VIEW_VIA_RC=$$(PLATFORM_DIR)/setRC.tcl \
	  $$(OPENROAD) -exit flow/views.tcl > $$(POWER_DIR)/$(1)/extraction.log 2>&1 \
	  || { tail -n 20 $$(POWER_DIR)/$(1)/extraction.log; rm -f $$@; exit 1; }

# Power of each cell, then the breakdown
$$(POWER_DIR)/$(1)/tables/instances.tsv: $$(POWER_DIR)/$(1)/activity.tsv $$(if $$(POWER_$(1)_ROUTED),$$(POWER_DIR)/$(1)/layout.spef) \
    $$(POWER_$(1)_STEM).def flow/power_breakdown.tcl constraints/func.sdc | kit-libs
	@rm -rf $$(@D)
	@echo "power $(1): power of each cell"
	@POWER_LIBS="$$(POWER_LIBS_TT)" POWER_SDC=constraints/func.sdc \
	  POWER_SPEF=$$(if $$(POWER_$(1)_ROUTED),$$(POWER_DIR)/$(1)/layout.spef) POWER_DEF=$$(POWER_$(1)_STEM).def \
	  POWER_LEFS="$$(POWER_LEFS)" POWER_RC=$$(PLATFORM_DIR)/setRC.tcl POWER_CLOCK_SLEW=$$(POWER_CLOCK_SLEW) \
	  POWER_ACTIVITY=$$< POWER_MAX_UNANNOTATED=$$(POWER_MAX_UNANNOTATED) POWER_OUT=$$(@D) \
	  $$(OPENROAD) -exit flow/power_breakdown.tcl > $$(POWER_DIR)/$(1)/tables.log 2>&1 \
	  || { grep -v '^\[WARNING STA-1212\]' $$(POWER_DIR)/$(1)/tables.log | tail -n 10; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "power $(1): no instance table"; exit 1; }

$$(POWER_DIR)/$(1)/breakdown.txt: $$(POWER_DIR)/$(1)/tables/instances.tsv flow/power_breakdown.py
	$$(PYTHON) flow/power_breakdown.py --tables $$(POWER_DIR)/$(1)/tables --label "$$(POWER_$(1)_LABEL)" --out $$@ > /dev/null
	@sed -n '1,20p' $$@

power-$(1): $$(POWER_DIR)/$(1)/breakdown.txt
endef

$(foreach layout,$(POWER_LAYOUTS),$(eval $(call power_rules,$(layout))))

# Two breakdowns side by side: POWER_BEFORE and POWER_AFTER name layouts
POWER_BEFORE ?= r13
POWER_AFTER ?= lp-rec
POWER_COMPARE_OUT ?= $(POWER_DIR)/compare_$(POWER_BEFORE)_$(POWER_AFTER).txt

power-compare: $(POWER_DIR)/$(POWER_BEFORE)/breakdown.txt $(POWER_DIR)/$(POWER_AFTER)/breakdown.txt flow/power_compare.py
	$(PYTHON) flow/power_compare.py --before $(POWER_DIR)/$(POWER_BEFORE)/breakdown.json \
	  --after $(POWER_DIR)/$(POWER_AFTER)/breakdown.json --out $(POWER_COMPARE_OUT)

# What each unit does in each cycle of an issue: the clock gates' enables
# and the RAMs' chip enables by cycle of the issue interval, on release
# 1.3's RTL (ISSUE_RTL_SOURCE) at the workload, with the gates listed from
# release 1.3's layout. The derivative's is made the same way from its own.
ISSUE_PROFILE_NAME ?= r13
ISSUE_PROFILE_SOURCE ?= $(BUILD)/r13/source
ISSUE_PROFILE_GATES ?= $(POWER_DIR)/r13/tables/gates.tsv
ISSUE_PROFILE_DIR := $(POWER_DIR)/issue_$(ISSUE_PROFILE_NAME)
ISSUE_PROFILE_RAMS := u_re_ram0,u_re_ram1,u_ce_ram0,u_ce_ram1,u_ce_ram2,u_ce_ram3,u_rob_ram0,u_rob_ram1

.PHONY: issue-profile

$(ISSUE_PROFILE_DIR)/issue_profile.sv: $(ISSUE_PROFILE_GATES) flow/issue_profile.py
	@mkdir -p $(@D)
	$(PYTHON) flow/issue_profile.py monitor --gates $< --rams $(ISSUE_PROFILE_RAMS) --out $@

$(ISSUE_PROFILE_DIR)/profile.txt: $(ISSUE_PROFILE_DIR)/issue_profile.sv $(ISSUE_PROFILE_SOURCE)/design.json
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + [f for f in d["bench"]["files"] if f not in d["files"]]))' \
	  $(ISSUE_PROFILE_SOURCE)/design.json > $(ISSUE_PROFILE_DIR)/files.f
	@echo "issue profile $(ISSUE_PROFILE_NAME): workload run on the RTL"
	@$(call issue_profile_run,$(ISSUE_PROFILE_DIR)/files.f,$<,$(ISSUE_PROFILE_DIR)/run.log,2); \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(ISSUE_PROFILE_DIR)/run.log; then \
	    tail -n 5 $(ISSUE_PROFILE_DIR)/run.log; echo "issue profile: the workload run failed"; exit 1; \
	  fi
	$(PYTHON) flow/issue_profile.py report --names $<.names --log $(ISSUE_PROFILE_DIR)/run.log \
	  --label "$(ISSUE_PROFILE_NAME) at the workload" --out $@ > /dev/null

issue-profile: $(ISSUE_PROFILE_DIR)/profile.txt
	@cat $<

# The breakdown's own checks, each seen to fail: a missing activity file
# (both the SAIF reader and the timer's script), and an activity table that
# leaves 1% of the nets out, over the bound of 0.1%
POWER_TEST_DIR := $(POWER_DIR)/tests

power-tests: $(POWER_DIR)/base-place/activity.tsv | kit-libs
	@rm -rf $(POWER_TEST_DIR); mkdir -p $(POWER_TEST_DIR)
	@if $(PYTHON) flow/power_activity.py --saif $(POWER_TEST_DIR)/missing.saif --scope lomnica_pucch_tb/dut \
	    --period-ps 904.22 --out $(POWER_TEST_DIR)/missing.tsv > $(POWER_TEST_DIR)/missing_saif.log 2>&1; then \
	  echo "power-tests: the activity reader passed a missing file"; exit 1; fi
	@grep -q 'no activity file' $(POWER_TEST_DIR)/missing_saif.log \
	  || { cat $(POWER_TEST_DIR)/missing_saif.log; echo "power-tests: the activity reader failed, but not on the file"; exit 1; }
	@echo "power-tests: the activity reader fails on a missing file"
	@if POWER_ACTIVITY=$(POWER_TEST_DIR)/missing.tsv POWER_OUT=$(POWER_TEST_DIR)/missing \
	    $(OPENROAD) -exit flow/power_breakdown.tcl > $(POWER_TEST_DIR)/missing_table.log 2>&1; then \
	  echo "power-tests: the power script passed a missing activity file"; exit 1; fi
	@grep -q 'is missing or empty' $(POWER_TEST_DIR)/missing_table.log \
	  || { tail -n 5 $(POWER_TEST_DIR)/missing_table.log; echo "power-tests: the power script failed, but not on the file"; exit 1; }
	@echo "power-tests: the power script fails on a missing activity file"
	@awk 'NR % 100 != 50' $(POWER_DIR)/base-place/activity.tsv > $(POWER_TEST_DIR)/sparse.tsv
	@if POWER_LIBS="$(POWER_LIBS_TT)" POWER_SDC=constraints/func.sdc \
	    POWER_SPEF= POWER_DEF=$(POWER_base-place_STEM).def POWER_LEFS="$(POWER_LEFS)" POWER_RC=$(PLATFORM_DIR)/setRC.tcl POWER_CLOCK_SLEW=$(POWER_CLOCK_SLEW) \
	    POWER_ACTIVITY=$(POWER_TEST_DIR)/sparse.tsv POWER_MAX_UNANNOTATED=$(POWER_MAX_UNANNOTATED) POWER_OUT=$(POWER_TEST_DIR)/sparse \
	    $(OPENROAD) -exit flow/power_breakdown.tcl > $(POWER_TEST_DIR)/sparse.log 2>&1; then \
	  echo "power-tests: the power script passed an activity table without 1% of the nets"; exit 1; fi
	@grep -q 'have no activity' $(POWER_TEST_DIR)/sparse.log \
	  || { grep -v '^\[WARNING STA-1212\]' $(POWER_TEST_DIR)/sparse.log | tail -n 5; echo "power-tests: the power script failed, but not on the activity"; exit 1; }
	@grep -h 'driven nets have no activity' $(POWER_TEST_DIR)/sparse.log | head -n 1
	@echo "power-tests: the power script fails on 1% of the nets without activity"
