# Project checks beyond the sign-off run: scan shift and threshold-voltage mix

BUILD ?= build
TOP ?= lomnica_pucch
FLOW_HOME ?= /opt/orfs/flow

CHECKS_BUILD := $(BUILD)/checks
CHECK_THREADS ?= 2

.PHONY: checks scan-shift vt-mix

checks: scan-shift vt-mix

# Kit views
# Functions come from the typical Liberty files of the three flavours, and
# only the fill, tap and decap cells are taken from LEF.
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LIB_GROUPS := AO INVBUF OA SIMPLE SEQ
CHECK_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,$(CHECK_LIB_GROUPS),$(firstword $(sort $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))))
CHECK_LEFS := $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACROS := fakeram_256x128 fakeram_256x64
CHECK_MACRO_MODELS := $(foreach macro,$(CHECK_MACROS),tb/models/$(macro).v)

# Scan shift
# Chain i is clocked by word i of SCAN_CLOCKS.
SCAN_NETLIST ?= $(BUILD)/flow/final.v
SCAN_CLOCKS ?= core_clk,core_clk,core_clk,core_clk,core_clk,core_clk,core_clk,ring_clk
SCAN_SEED ?= 1
SCAN_PATTERNS ?= 500
SCAN_BUILD := $(CHECKS_BUILD)/scan-shift
SCAN_MODELS := $(SCAN_BUILD)/models

$(SCAN_MODELS)/cells.v: $(CHECK_LIBS) checks/checks.mk
	@test $(words $(CHECK_LIBS)) -eq 15 || { echo "scan-shift: found $(words $(CHECK_LIBS)) of 15 Liberty files under $(CHECK_PLATFORM)"; exit 1; }
	@mkdir -p $(@D)
	@echo "scan-shift: cell models from Liberty"
	@yosys -q -l $(SCAN_MODELS)/cells.log \
	  -p '$(foreach lib,$(CHECK_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp'
	@mv $@.tmp $@

$(SCAN_MODELS)/clock_gates.v $(SCAN_MODELS)/physical.v &: $(CHECK_LIBS) $(CHECK_LEFS) checks/scan_chains.py checks/checks.mk
	@test $(words $(CHECK_LIBS)) -eq 15 || { echo "scan-shift: found $(words $(CHECK_LIBS)) of 15 Liberty files under $(CHECK_PLATFORM)"; exit 1; }
	@echo "scan-shift: clock gate and physical cell models"
	@python3 checks/scan_chains.py models --lib $(CHECK_LIBS) --lef $(CHECK_LEFS) --out $(SCAN_MODELS)

# The stamp changes with the netlist's path, so that a run on another
# netlist never reuses files built from an older one that happens to be newer.
$(SCAN_BUILD)/netlist.path: checks-force
	@mkdir -p $(@D)
	@echo "$(abspath $(SCAN_NETLIST)) $(TOP)" | cmp -s - $@ || echo "$(abspath $(SCAN_NETLIST)) $(TOP)" > $@

checks-force:

# The netlist is read once into a flat connection list for the trace
$(SCAN_BUILD)/netlist.json: $(SCAN_NETLIST) $(SCAN_BUILD)/netlist.path $(SCAN_MODELS)/physical.v $(CHECK_MACRO_MODELS) \
                            checks/checks.mk
	@mkdir -p $(@D)
	@rm -f $@
	@echo "scan-shift: reading $(SCAN_NETLIST)"
	@yosys -q -l $(SCAN_BUILD)/netlist.log \
	  -p '$(foreach lib,$(CHECK_LIBS),read_liberty -lib $(lib);) read_verilog -lib $(SCAN_MODELS)/physical.v $(CHECK_MACRO_MODELS); read_verilog $(SCAN_NETLIST); hierarchy -check -top $(TOP); flatten; setattr -set keep 1 t:*; opt_clean; write_json $@.tmp'
	@mv $@.tmp $@

# Unconnected functional inputs and the kit's latch-style models give
# warnings by the thousand, so only errors stop the build.
SCAN_SIM := $(SCAN_BUILD)/obj/Vscan_shift_tb
SCAN_SOURCES := checks/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_MODELS)/cells.v $(SCAN_MODELS)/clock_gates.v \
                $(SCAN_MODELS)/physical.v $(CHECK_MACRO_MODELS)

$(SCAN_SIM): $(SCAN_SOURCES) $(SCAN_BUILD)/netlist.path checks/checks.mk
	@rm -rf $(SCAN_BUILD)/obj
	@echo "scan-shift: building the simulation"
	@verilator --binary --timing -j $(CHECK_THREADS) --timescale 1ns/1ps --top-module scan_shift_tb \
	  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -Mdir $(SCAN_BUILD)/obj -o Vscan_shift_tb $(SCAN_SOURCES) > $(SCAN_BUILD)/verilate.log 2>&1 \
	  || { grep -m 20 "%Error" $(SCAN_BUILD)/verilate.log; tail -n 5 $(SCAN_BUILD)/verilate.log; exit 1; }

# The trace and the run are repeated on every call, because both take
# seconds and their verdict must not rest on an older netlist's files.
scan-shift: $(SCAN_BUILD)/netlist.json $(SCAN_SIM)
	@rm -f $(SCAN_BUILD)/chains.args $(SCAN_BUILD)/shift.log
	@python3 checks/scan_chains.py trace --json $(SCAN_BUILD)/netlist.json --netlist $(SCAN_NETLIST) --top $(TOP) \
	  --lib $(CHECK_LIBS) --macro $(CHECK_MACROS) --clocks $(SCAN_CLOCKS) \
	  --report $(SCAN_BUILD)/chains.rpt --plusargs $(SCAN_BUILD)/chains.args
	@$(SCAN_SIM) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) +seed=$(SCAN_SEED) +patterns=$(SCAN_PATTERNS) \
	  $$(cat $(SCAN_BUILD)/chains.args) > $(SCAN_BUILD)/shift.log 2>&1; \
	  status=$$?; grep -v "^- " $(SCAN_BUILD)/shift.log; \
	  test $$status -eq 0 && grep -q "^scan-shift: PASS" $(SCAN_BUILD)/shift.log

# Vt mix
# Set VT_MIX_RECOVERED=1 for the database after leakage recovery, which
# adds the RVT floor to the SLVT ceiling.
VT_MIX_INPUT ?= $(BUILD)/flow/final.v
VT_MIX_RECOVERED ?=

vt-mix: $(VT_MIX_INPUT)
	@mkdir -p $(CHECKS_BUILD)
	@tclsh checks/vt_mix.tcl $(if $(VT_MIX_RECOVERED),-recovered) $(VT_MIX_INPUT) > $(CHECKS_BUILD)/vt-mix.rpt; \
	  status=$$?; cat $(CHECKS_BUILD)/vt-mix.rpt; exit $$status
