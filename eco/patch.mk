# Functional patch for a metal-only ECO: the changed logic between the
# released netlist and one synthesized from changed RTL, on spare masters

PATCH_OLD ?= $(BUILD)/eco/recovered.v
PATCH_NEW ?= $(R13)/synth/$(TOP).v
PATCH_OUT ?= $(R13)/patch
# test_mode is left free, so that the patch reuses no old net that equals
# the new logic only in functional mode, and the patched netlist matches the
# changed RTL in test mode too (the reset bypass runs through every register's
# reset logic)
PATCH_PATTERNS ?= 65536
PATCH_OPTIONS ?=
PATCH_LIBS := $(call kit_libs,SS,RVT LVT SLVT) $(MACRO_LIBS)
YOSYS ?= yosys

# Masters of the spare islands. The ECO takes the nearest spare of the same
# function in either threshold, so the patch is mapped onto RVT alone.
# Functions that ran short near the patch in an earlier round are barred
# (PATCH_BARRED, function names such as OR2x2).
PATCH_BARRED ?=
SPARE_MASTERS = $(filter-out $(addsuffix _ASAP7_75t_R,$(PATCH_BARRED)),$(SPARE_MAP_MASTERS))
SPARE_MAP_MASTERS := INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
                     AOI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
                     XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R

.PHONY: eco-patch

eco-patch: $(PATCH_OUT)/proof.log
	@grep -h '^compare\|^old signatures\|^rectified\|^patch' $(PATCH_OUT)/find_patch.log
	@echo "mapped: $$(grep -o '^ *[A-Z][A-Za-z0-9]*_ASAP7_75t_[RLS]*' $(PATCH_OUT)/patch_mapped.v | sort | uniq -c | sort -rn | awk '{printf " %s %s", $$1, $$2}')"

# Patch
$(PATCH_OUT)/patch.inputs: FORCE $(PATCH_OLD) $(PATCH_NEW) | $(PATCH_LIBS)
	$(call content_stamp,$@,eco/find_patch.py eco/patch.mk $(PATCH_OLD) $(PATCH_NEW) $(PATCH_LIBS),python3 --version; echo "patterns $(PATCH_PATTERNS) $(PATCH_OPTIONS)")

$(PATCH_OUT)/patch.v $(PATCH_OUT)/patch.json $(PATCH_OUT)/patch_logic.v &: $(PATCH_OUT)/patch.inputs
	@rm -f $(PATCH_OUT)/patch.v $(PATCH_OUT)/patch.json $(PATCH_OUT)/patch_logic.v
	@start=$$(date +%s); \
	python3 eco/find_patch.py --old $(PATCH_OLD) --new $(PATCH_NEW) $(addprefix --lib ,$(PATCH_LIBS)) \
	  --patterns $(PATCH_PATTERNS) --held-low scan_en $(PATCH_OPTIONS) --out $(PATCH_OUT) > $(PATCH_OUT)/find_patch.log 2>&1 \
	  || { cat $(PATCH_OUT)/find_patch.log; rm -f $(PATCH_OUT)/patch.v $(PATCH_OUT)/patch_logic.v; exit 1; }; \
	echo "patch search took $$(( $$(date +%s) - start )) s" >> $(PATCH_OUT)/find_patch.log
	@tail -n 5 $(PATCH_OUT)/find_patch.log

# Mapping onto the spare masters
include tools/eco/map.mk

# Proof of the mapped patch against the patch
# Signatures only suggest which old nets to reuse. The equivalence check of
# the patched layout netlist proves the whole change, and this proof covers
# the mapping alone.
$(PATCH_OUT)/proof.log: $(PATCH_OUT)/patch.v $(PATCH_OUT)/patch_mapped.v
	@rm -f $@
	@echo "proof of $(PATCH_OUT)/patch_mapped.v"
	@TMPDIR=/tmp $(YOSYS) -p "$(foreach lib,$(call kit_libs,SS,RVT LVT SLVT),read_liberty -ignore_miss_func -overwrite $(lib);) \
	  read_verilog $(PATCH_OUT)/patch.v; rename eco_patch gold; \
	  read_verilog $(PATCH_OUT)/patch_mapped.v; rename eco_patch gate; \
	  hierarchy -check; flatten gold gate; miter -equiv -flatten -make_assert gold gate miter; \
	  hierarchy -top miter; sat -verify -prove-asserts miter" > $@.tmp 2>&1 \
	  || { grep -E 'ERROR|FAIL' $@.tmp; echo "the mapped patch differs from the patch"; exit 1; }
	@grep -q 'SUCCESS' $@.tmp && mv $@.tmp $@
	@grep -h 'SUCCESS' $@
