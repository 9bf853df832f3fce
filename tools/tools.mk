# Tool commands, kit copies, synthesis and equivalence rules

SYNTH := gatesyn
PNR := laypnr
SIM4 := poppy
EQUIV := eqcheck

TOP ?= lomnica_pucch
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

.PHONY: synth equiv equiv-layout kit-libs FORCE
FORCE:

# Design sources, read from design.json
# Another description (a trial copy's) can be given as DESIGN_JSON.
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; print(" ".join(d if isinstance(d, list) else [f"{k}={v}" for k, v in d.items()]))')
DESIGN_FILES = $(call design_field,files)
DESIGN_DEFINES = $(call design_field,defines)
DESIGN_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')

# Kit views
# Liberty files are unpacked once into the build folder, because every run
# of synthesis, equivalence and timing would otherwise unpack them again.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef
KIT := $(BUILD)/kit
MACROS := fakeram_256x128 fakeram_256x64

# $(call kit_libs,CORNER,VTS): the standard-cell Liberty files of one corner
kit_libs = $(foreach vt,$(2),$(addprefix $(KIT)/lib/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib INVBUF_$(vt)_$(1)_nldm_220122.lib OA_$(vt)_$(1)_nldm_211120.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib SEQ_$(vt)_$(1)_nldm_220123.lib))
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/lib/$(macro).lib)

$(KIT)/lib/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp
	mv $@.tmp $@

$(KIT)/lib/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

kit-libs: $(call kit_libs,SS,RVT LVT SLVT) $(call kit_libs,FF,RVT LVT SLVT) $(call kit_libs,TT,RVT LVT SLVT) $(MACRO_LIBS)

# $(call content_stamp,STAMP,FILES,VERSION COMMAND)
# The stamp is rewritten only when a hash changes, so make reruns a stage on
# changed content and never on a touched date. Each make writes its own
# temporary copy, because the builds of make signoff may look at one stamp
# at the same time.
define content_stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { $(3); sha256sum $(2); } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $(1); then rm -f $$new; else mv $$new $(1); echo "inputs changed: $(1)"; fi
endef

# Synthesis
# The slow corner only, with RVT and LVT. SLVT is left to timing repair in
# the layout flow.
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/func.sdc
SYNTH_THREADS ?= 4
SYNTH_LIBS := $(call kit_libs,SS,RVT LVT) $(MACRO_LIBS)
SYNTH_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
              $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
              $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
              $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)
SYNTH_SOURCES = tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl $(DESIGN_FILES) $(SYNTH_LIBS) $(SYNTH_LEFS)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE | $(SYNTH_LIBS)
	@test -n "$(DESIGN_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	$(call content_stamp,$@,$(SYNTH_SOURCES),$(SYNTH) --version; echo "top $(TOP) defines $(DESIGN_DEFINES)")

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_TOP=$(TOP) \
	SYNTH_FILES="$(DESIGN_FILES)" \
	SYNTH_DEFINES="$(DESIGN_DEFINES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_OUT=$(SYNTH_DIR) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log || true
	@test -s $@

include tools/eqcheck/equiv.mk

# Every tool of this folder must be on the path, or the build stops here
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM4) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
