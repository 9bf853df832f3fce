# Poppy runs: the four-state reset check and one run of the top-level bench

SIM_DIR := $(BUILD)/sim
SIM_SEED ?= 1
SIM_OPTIONS := --timescale 1ns/1ps --seed $(SIM_SEED)

.PHONY: xcheck bench-four-state

# The design's files, from the same list as the Verilator bench
$(SIM_DIR)/design.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "// design files, written by tools/sim.mk" $(BENCH_RTL) $(BENCH_MODELS) > $@

# Fails on an unknown control output, which the bench reports with $error
xcheck: $(SIM_DIR)/design.f
	@$(SIM4) sim -f $< tb/reset_xcheck_tb.sv --top reset_xcheck_tb $(SIM_OPTIONS) > $(SIM_DIR)/xcheck.log 2>&1; \
	status=$$?; \
	grep -h -e '^XCHECK' $(SIM_DIR)/xcheck.log; \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(SIM_DIR)/xcheck.log; then \
	  grep -m 10 -e '^ERROR' $(SIM_DIR)/xcheck.log; \
	  echo "xcheck: FAIL, see $(SIM_DIR)/xcheck.log"; exit 1; \
	fi

bench-four-state: $(SIM_DIR)/design.f
	@$(SIM4) sim -f $< tb/lomnica_pucch_tb.sv --top lomnica_pucch_tb $(SIM_OPTIONS) \
	  +test=workload $(BENCH_PERIOD) > $(SIM_DIR)/bench-workload.log 2>&1; \
	status=$$?; \
	grep -h '^FIGURE ' $(SIM_DIR)/bench-workload.log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(SIM_DIR)/bench-workload.log \
	  || grep -q 'BENCH FAIL' $(SIM_DIR)/bench-workload.log; then \
	  grep -m 10 -e '^ERROR' -e 'BENCH FAIL' $(SIM_DIR)/bench-workload.log; \
	  echo "bench workload in four states: FAIL, see $(SIM_DIR)/bench-workload.log"; exit 1; \
	fi; \
	echo "bench workload in four states: pass"

# Four-state runs of the top-level bench from another file list
# $(call sim4_bench,FILE_LIST,TOPS,PLUSARGS,LOG) is one shell command that
# ends with the simulator's status. Each run is held to one simulation and
# one build thread, and still keeps close to two cores busy, so take make -j2
# for four cores. Input is closed, because callers read their run lists in a
# loop on standard input.
SIM4_BENCH_OPTIONS := $(SIM_OPTIONS) --threads 1 --build-threads 1
sim4_bench = $(SIM4) sim -f $(1) $(addprefix --top ,$(2)) $(SIM4_BENCH_OPTIONS) $(3) < /dev/null > $(4) 2>&1

# Activity at the workload of a netlist, for the power breakdown
# (flow/power.mk): the top-level bench's workload run on the netlist with
# the kit's cell models, in four states and without cell delays, writing
# the simulator's SAIF of the design instance's nets.
# $(call power_activity_run,FILE_LIST,SAIF,LOG,THREADS) is one shell command
# that ends with the simulator's status.
power_activity_run = $(SIM4) sim -f $(1) --top lomnica_pucch_tb $(SIM_OPTIONS) --threads $(4) --build-threads $(4) \
  -nospecify --activity $(2) --activity-scope lomnica_pucch_tb.dut +test=workload $(BENCH_PERIOD) < /dev/null > $(3) 2>&1

# The issue profile: the workload run on the RTL with flow/issue_profile.py's
# monitor as a second top.
# $(call issue_profile_run,FILE_LIST,MONITOR,LOG,THREADS)
issue_profile_run = $(SIM4) sim -f $(1) $(2) --top lomnica_pucch_tb --top issue_profile $(SIM_OPTIONS) --threads $(4) \
  --build-threads $(4) +test=workload $(BENCH_PERIOD) < /dev/null > $(3) 2>&1
