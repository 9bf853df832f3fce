# Top-level testbench: Verilator builds it once per issue interval, and each run is one test

BUILD ?= build
BENCH_TOP := lomnica_pucch_tb
BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 2
BENCH_PERIOD := +period_ns=0.90422

# The design's own file list where there is one, else every RTL file with the package first
BENCH_RTL ?= $(or $(if $(wildcard design.json),$(DESIGN_FILES)),rtl/pucch_pkg.sv $(filter-out rtl/pucch_pkg.sv,$(sort $(wildcard rtl/*.sv))))
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))
BENCH_FILES = $(BENCH_RTL) $(BENCH_MODELS) tb/lomnica_pucch_tb.sv

# Runs and their plusargs; the same list goes to the sign-off configuration
BENCH_RUNS := workload random random-2 stalls stalls-2 framing settings reset_core reset_ring reset_both reset_both-2 corners
BENCH_ARGS_workload := +test=workload
BENCH_ARGS_random := +test=random +seed=1
BENCH_ARGS_random-2 := +test=random +seed=2
BENCH_ARGS_stalls := +test=stalls +seed=1
BENCH_ARGS_stalls-2 := +test=stalls +seed=2
BENCH_ARGS_framing := +test=framing +seed=1
BENCH_ARGS_settings := +test=settings +seed=1
BENCH_ARGS_reset_core := +test=reset_core +seed=1
BENCH_ARGS_reset_ring := +test=reset_ring +seed=1
BENCH_ARGS_reset_both := +test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+7
BENCH_ARGS_reset_both-2 := +test=reset_both +seed=2 +verilator+rand+reset+2 +verilator+seed+8
BENCH_ARGS_corners := +test=corners

.PHONY: bench bench-issue $(addprefix bench-,$(BENCH_RUNS))

bench: $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_DIR)/issue%/V$(BENCH_TOP): $(BENCH_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Mdir $(@D) -j $(BENCH_THREADS) \
	  +define+PUCCH_ISSUE_CYCLES=$* $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

# One run: its log must end in BENCH PASS, Verilator's own closing lines and FIGURE lines aside
define bench_run
@log=$(BENCH_DIR)/issue$(1)/$(2).log; \
$(BENCH_DIR)/issue$(1)/V$(BENCH_TOP) $(BENCH_ARGS_$(2)) $(BENCH_PERIOD) > $$log 2>&1; \
verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
grep -h '^FIGURE ' $$log; \
if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
  echo "bench $(2) at ISSUE_CYCLES $(1): pass, $$cpu s"; \
else \
  grep -m 10 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; \
  echo "bench $(2) at ISSUE_CYCLES $(1): FAIL, see $$log"; exit 1; \
fi
endef

# The design's own issue interval, and the two ends of its allowed range
BENCH_ISSUE := 96

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/issue$(BENCH_ISSUE)/V$(BENCH_TOP)
	$(call bench_run,$(BENCH_ISSUE),$*)

bench-issue: $(BENCH_DIR)/issue48/V$(BENCH_TOP) $(BENCH_DIR)/issue64/V$(BENCH_TOP)
	$(call bench_run,48,workload)
	$(call bench_run,48,stalls)
	$(call bench_run,64,workload)
	$(call bench_run,64,stalls)
