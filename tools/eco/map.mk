# Synthesis of a functional patch onto the spare masters (included by eco/patch.mk)

MAP_LIBS := $(addprefix $(KIT)/lib/asap7sc7p5t_,SIMPLE_RVT_SS_nldm_211120.lib INVBUF_RVT_SS_nldm_220122.lib AO_RVT_SS_nldm_211120.lib OA_RVT_SS_nldm_211120.lib)

$(PATCH_OUT)/map.inputs: FORCE $(PATCH_OUT)/patch_logic.v | $(MAP_LIBS)
	$(call content_stamp,$@,tools/eco/map.tcl $(PATCH_OUT)/patch_logic.v $(MAP_LIBS),$(SYNTH) --version; echo "cells $(SPARE_MASTERS)")

$(PATCH_OUT)/patch_mapped.v: $(PATCH_OUT)/map.inputs
	@rm -f $@
	MAP_OUT=$(PATCH_OUT) MAP_THREADS=4 MAP_LIBS="$(MAP_LIBS)" MAP_CELLS="$(SPARE_MASTERS)" \
	MAP_INPUT=$(PATCH_OUT)/patch_logic.v \
	  $(SYNTH) tools/eco/map.tcl > $(PATCH_OUT)/map.log 2>&1 || { tail -n 20 $(PATCH_OUT)/map.log; exit 1; }
	@grep -h 'PROOF-001\|FLOW-040' $(PATCH_OUT)/map.log || true
	@test -s $@
