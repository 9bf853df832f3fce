# Leakage recovery on the closed block: database, GDS, Vt mix and sign-off

PYTHON ?= python3

ECO_RESULTS := $(BUILD)/eco
ECO_LOGS := $(ECO_RESULTS)/logs
RECOVER_FROM ?= $(FLOW_RESULTS)/6_final
RECOVER_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: recover signoff-recovered

recover: $(ECO_RESULTS)/recovered.gds $(ECO_RESULTS)/recovered.v
	@$(MAKE) --no-print-directory vt-mix VT_MIX_INPUT=$(ECO_RESULTS)/recovered.def VT_MIX_RECOVERED=1

# Parasitics of the closed block
# A swap keeps every wire, so one extraction serves every pass. It is
# OpenROAD's with the kit's via resistances, as sign-off's and the closure
# ECO's are.
$(ECO_RESULTS)/closed.inputs: FORCE $(RECOVER_FROM).def
	$(call content_stamp,$@,flow/views.tcl $(RECOVER_FROM).def $(PLATFORM_DIR)/setRC.tcl,$(OPENROAD) -version)

$(ECO_RESULTS)/closed.spef: $(ECO_RESULTS)/closed.inputs
	@mkdir -p $(ECO_LOGS)
	@echo "extraction of $(RECOVER_FROM).def"
	@VIEW=parasitics VIEW_OUT=$@ VIEW_DEF=$(RECOVER_FROM).def VIEW_LEFS="$(LAYOUT_LEFS)" VIEW_RULES=$(EXTRACTION_RULES) \
	  VIEW_VIA_RC=$(PLATFORM_DIR)/setRC.tcl $(OPENROAD) -exit flow/views.tcl > $(ECO_LOGS)/closed_spef.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/closed_spef.log; rm -f $@; exit 1; }

# Recovery
$(ECO_RESULTS)/recover.inputs: FORCE $(RECOVER_FROM).odb $(ECO_RESULTS)/closed.spef
	$(call content_stamp,$@,eco/recover.tcl $(FLOW_COMMON) $(FLOW_SDC) /opt/signoff/sdc.tcl $(RECOVER_FROM).odb $(ECO_RESULTS)/closed.spef,$(PNR) -version)

$(ECO_RESULTS)/recovered.odb $(ECO_RESULTS)/recovered.def $(ECO_RESULTS)/recovered.v &: $(ECO_RESULTS)/recover.inputs
	@mkdir -p $(ECO_LOGS)
	@echo "leakage recovery of $(RECOVER_FROM).odb"
	@start=$$(date +%s); \
	RESULTS_DIR=$(FLOW_RESULTS) RECOVER_START=$(RECOVER_FROM) RECOVER_RESULTS=$(ECO_RESULTS) \
	RECOVER_SPEF=$(ECO_RESULTS)/closed.spef FUNC_SDC=$(FLOW_SDC) \
	  $(PNR) -exit eco/recover.tcl > $(ECO_LOGS)/recover.log 2>&1 \
	  || { tail -n 30 $(ECO_LOGS)/recover.log; rm -f $(ECO_RESULTS)/recovered.odb $(ECO_RESULTS)/recovered.def $(ECO_RESULTS)/recovered.v; exit 1; }; \
	echo "recovery took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/recover.log
	@sed -n '/^pass  to/,/^after:/p' $(ECO_RESULTS)/reports/recover.rpt

# GDS
# Only the masters changed, so the DEF is streamed again with the platform's
# cell layouts. The RAMs have no layout and stay empty.
$(ECO_RESULTS)/recovered.gds: $(ECO_RESULTS)/recovered.def flow/gds.py
	@mkdir -p $(ECO_LOGS)
	$(PYTHON) flow/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(RECOVER_CELL_GDS)) \
	  --allow-empty 'fakeram7?_.*' --out $@ > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_LOGS)/gds.log

# Sign-off of the recovered block, against the closed one as its start
signoff-recovered: recover
	signoff run signoff/$(TOP)_recovered.toml $(SIGNOFF_FLAGS)
