# Unit benches of the control units and wrappers, and smoke runs of the whole top

CONTROL_DIR := tests/unit/control
CONTROL_BUILD := $(BUILD)/unit/control
CONTROL_THREADS ?= 3
VERILATOR ?= verilator

CONTROL_RTL := rtl/pucch_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv \
               rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/re_ingest.sv rtl/ce_ingest.sv \
               rtl/pucch_seq.sv rtl/out_framer.sv rtl/ring_node.sv rtl/cfg_sync.sv
CONTROL_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
CONTROL_UNITS := re_ingest ce_ingest pucch_seq out_framer ring_node cfg_sync \
                 sync_2ff reset_sync clock_gate sram_256x128 sram_256x64
CONTROL_OPTIONS := --binary --timing --assert --timescale 1ns/1ps -j $(CONTROL_THREADS) \
                   -Wno-fatal -Wno-LATCH

# Runs: name, bench, build options, run options
CONTROL_RUNS :=
define control_run
CONTROL_RUNS += $(CONTROL_BUILD)/$(1).pass

$(CONTROL_BUILD)/$(1)/V$(2): $(CONTROL_DIR)/$(2).sv $(CONTROL_RTL) $(CONTROL_MODELS)
	@mkdir -p $$(@D)
	$(VERILATOR) $(CONTROL_OPTIONS) $(3) --top-module $(2) --Mdir $$(@D) \
	  $(CONTROL_RTL) $(CONTROL_MODELS) $$< > $$(@D)/build.log 2>&1 \
	  || { tail -n 30 $$(@D)/build.log; exit 1; }

$(CONTROL_BUILD)/$(1).pass: $(CONTROL_BUILD)/$(1)/V$(2)
	rm -f $$@
	$$< $(4) > $$(basename $$@).log 2>&1 || { tail -n 30 $$(basename $$@).log; exit 1; }
	@grep -h "^PASS" $$(basename $$@).log
	@touch $$@
endef

$(eval $(call control_run,primitives,primitives_tb,,))
$(eval $(call control_run,re_ingest,ingest_tb,-GCHANNEL=0,+verilator+seed+1))
$(eval $(call control_run,ce_ingest,ingest_tb,-GCHANNEL=1,+verilator+seed+2))
$(eval $(call control_run,seq_48,seq_tb,+define+PUCCH_ISSUE_CYCLES=48,+verilator+seed+3))
$(eval $(call control_run,seq_64,seq_tb,+define+PUCCH_ISSUE_CYCLES=64,+verilator+seed+4))
$(eval $(call control_run,seq_96,seq_tb,+define+PUCCH_ISSUE_CYCLES=96,+verilator+seed+5))
$(eval $(call control_run,framer,framer_tb,,+verilator+seed+6))
$(eval $(call control_run,ring,ring_tb,,+verilator+seed+7))
$(eval $(call control_run,cfg_sync,cfg_sync_tb,-GITERATIONS=2000,+verilator+seed+8))

# Whole top: lint, then a smoke run of one vector set
CONTROL_TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONTROL_SMOKE_CASES ?= tests/cases/workload

$(CONTROL_BUILD)/top_smoke/Vtop_smoke_tb: $(CONTROL_DIR)/top_smoke_tb.sv $(CONTROL_TOP_RTL) $(CONTROL_MODELS) design.json
	@mkdir -p $(@D)
	$(VERILATOR) $(CONTROL_OPTIONS) --top-module top_smoke_tb --Mdir $(@D) \
	  $(CONTROL_TOP_RTL) $(CONTROL_MODELS) $< > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

$(CONTROL_BUILD)/top_smoke.pass: $(CONTROL_BUILD)/top_smoke/Vtop_smoke_tb
	rm -f $@
	$< +cases=$(CONTROL_SMOKE_CASES) > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }
	@grep -h "^top_smoke_tb\|^PASS" $(basename $@).log
	@touch $@

# Directed cases with their own settings per PRB, one PRB at a time
$(CONTROL_BUILD)/top_serial.pass: $(CONTROL_BUILD)/top_smoke/Vtop_smoke_tb
	rm -f $@
	$< +cases=tests/cases/corners +serial > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }
	@grep -h "^top_smoke_tb\|^PASS" $(basename $@).log
	@touch $@

.PHONY: test-control test-control-units test-control-top lint-control lint-control-top

test-control: test-control-units test-control-top

test-control-units: lint-control $(CONTROL_RUNS)

test-control-top: lint-control-top $(CONTROL_BUILD)/top_smoke.pass $(CONTROL_BUILD)/top_serial.pass

# Lint of each unit alone, and of the top with every unit
lint-control-top:
	$(VERILATOR) --lint-only --quiet -Wall $(CONTROL_DIR)/lint.vlt --top-module lomnica_pucch \
	  $(CONTROL_TOP_RTL) $(CONTROL_MODELS)

lint-control:
	@for top in $(CONTROL_UNITS); do \
	  $(VERILATOR) --lint-only --quiet -Wall $(CONTROL_DIR)/lint.vlt --top-module $$top \
	    $(CONTROL_RTL) $(CONTROL_MODELS) || exit 1; \
	done
