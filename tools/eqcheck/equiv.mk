# Equivalence of the synthesized and the layout netlists against the RTL

EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV_LIBS := $(call kit_libs,SS,RVT LVT SLVT) $(MACRO_LIBS)
EQUIV_LAYOUT_NETLIST ?= $(BUILD)/flow/final.v

# Scan ports that the layout adds or rewires, and the enable that holds
# scan off while the two designs are compared
SCAN_OUTPUTS := scan_out
SCAN_ENABLE := scan_en

equiv: $(BUILD)/equiv/synth/pass

equiv-layout: $(BUILD)/equiv/layout/pass

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

# $(call equiv_job,NAME,NETLIST,SCAN)
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with every input one folder below.
define equiv_job
$(BUILD)/equiv/$(1)/inputs.sha256: $(2) FORCE | $(EQUIV_LIBS)
	$$(call content_stamp,$$@,$(2) $$(DESIGN_FILES) tools/eqcheck/job.yaml tools/eqcheck/drop_ports.py $(EQUIV_LIBS),$(EQUIV) --version; $(SYNTH) --version; echo "top $(TOP) defines $$(DESIGN_DEFINES) clocks $$(DESIGN_CLOCKS) scan $(3) wall $(EQUIV_WALL_S)")

$(BUILD)/equiv/$(1)/pass: $(BUILD)/equiv/$(1)/inputs.sha256
	@set -e; \
	dir=$$$$(realpath $(BUILD))/equiv/$(1); \
	rm -rf $$$$dir/in $$$$dir/pass $$$$dir/report.json; \
	mkdir -p $$$$dir/in; \
	$(SYNTH) ref --top $(TOP) $$(addprefix --lib ,$$(abspath $(EQUIV_LIBS))) \
	  $(if $(filter 1,$(3)),$$(addprefix --remove-port ,$(SCAN_OUTPUTS))) \
	  $$(addprefix -D ,$$(DESIGN_DEFINES)) \
	  --findings $$$$dir/in/ref.findings -o $$$$dir/in/ref.v $$(DESIGN_FILES) > $$$$dir/ref.log 2>&1 \
	  || { tail -n 20 $$$$dir/ref.log; exit 1; }; \
	python3 tools/eqcheck/drop_ports.py $(2) $$$$dir/in/netlist.v $(TOP) $(if $(filter 1,$(3)),$(SCAN_OUTPUTS)); \
	cp -r $(SYNTH_DIR)/stages $$$$dir/in/stages; \
	sed -e "s|@TOP@|$(TOP)|g" \
	    -e "s|@LIBS@|$$(call quoted_list,$$(realpath $(EQUIV_LIBS)))|" \
	    -e "s|@CLOCKS@|$$(call quoted_list,$$(DESIGN_CLOCKS))|" \
	    -e "$(if $(filter 1,$(3)),s|@CONSTANTS@|constants: {$(SCAN_ENABLE): 0}|,/@CONSTANTS@/d)" \
	    -e "s|@HINTS@|'in/stages'|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    tools/eqcheck/job.yaml > $$$$dir/job.yaml; \
	cd $$$$dir; \
	status=0; $(EQUIV) --config job.yaml > eqcheck.log 2>&1 || status=$$$$?; \
	tail -n 8 eqcheck.log; \
	if [ $$$$status -ne 0 ]; then echo "equivalence of $(2) failed with exit $$$$status (only 0 passes)"; exit 1; fi; \
	touch pass
endef

$(eval $(call equiv_job,synth,$(SYNTH_NETLIST),0))
$(eval $(call equiv_job,layout,$(EQUIV_LAYOUT_NETLIST),1))

# A metal-only ECO's netlist against its changed RTL, run with DESIGN_JSON
# and SYNTH_DIR of the change
EQUIV_ECO_NETLIST ?= $(BUILD)/r13/layout/eco.v

equiv-eco: $(BUILD)/equiv/eco/pass

$(eval $(call equiv_job,eco,$(EQUIV_ECO_NETLIST),1))
