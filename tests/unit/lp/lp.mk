# Lockstep runs of release 1.3 and the low-power derivative under the top-level testbench

LP_UNIT_DIR := tests/unit/lp
LP_UNIT_BUILD := $(BUILD)/unit/lp
LP_UNIT_REFERENCE ?= $(BUILD)/r13/source
LP_UNIT_DERIVATIVE ?= $(BUILD)/lp/source
LP_UNIT_JOBS ?= 2
LP_UNIT_SOURCES := $(LP_UNIT_DIR)/lockstep_copies.py $(LP_UNIT_DIR)/lomnica_pucch_lockstep.sv \
                   $(LP_UNIT_REFERENCE)/design.json $(LP_UNIT_DERIVATIVE)/design.json

# Runs: sign-off's list at the design's interval, and the runs of
# bench-issue at both ends of the allowed range
LP_LOCKSTEP := $(LP_UNIT_BUILD)/lockstep
LP_LOCKSTEP_ISSUES := 96 48 64
LP_LOCKSTEP_RUNS_96 := $(BENCH_RUNS)
LP_LOCKSTEP_RUNS_48 := workload stalls
LP_LOCKSTEP_RUNS_64 := workload stalls
LP_LOCKSTEP_VERDICTS := $(foreach issue,$(LP_LOCKSTEP_ISSUES),$(addprefix $(LP_LOCKSTEP)/issue$(issue)/,$(addsuffix .verdict,$(LP_LOCKSTEP_RUNS_$(issue)))))

# The changed enable: the read gate of the 256x128 wrapper taken from the
# macro's enable instead of its registered copy, which must show at the outputs
LP_MUTANT := $(LP_UNIT_BUILD)/mutant
LP_MUTANT_ENABLE := sram_256x128 u_read_gate ce
LP_MUTANT_RUN := random
LP_MUTANT_NAME = $(word 2,$(LP_MUTANT_ENABLE)) of $(word 1,$(LP_MUTANT_ENABLE)) enabled by $(word 3,$(LP_MUTANT_ENABLE))

.PHONY: test-lp-lockstep test-lp-lockstep-mutant lp-lockstep-runs

# Copies with prefixed modules and their file list
$(LP_LOCKSTEP)/files.f: $(LP_UNIT_SOURCES)
	@rm -rf $(@D)/reference $(@D)/derivative
	python3 $(LP_UNIT_DIR)/lockstep_copies.py $(LP_UNIT_REFERENCE)/design.json $(LP_UNIT_DERIVATIVE)/design.json \
	  $(LP_UNIT_DIR)/lomnica_pucch_lockstep.sv $(@D)

# Made on every call, since the change is a make variable
$(LP_MUTANT)/files.f: $(LP_UNIT_SOURCES) FORCE
	@rm -rf $(@D)/reference $(@D)/derivative
	python3 $(LP_UNIT_DIR)/lockstep_copies.py $(LP_UNIT_REFERENCE)/design.json $(LP_UNIT_DERIVATIVE)/design.json \
	  $(LP_UNIT_DIR)/lomnica_pucch_lockstep.sv $(@D) --enable $(LP_MUTANT_ENABLE)

# One list for each issue interval, with the interval defined ahead of the files
$(LP_LOCKSTEP)/issue%.f: $(LP_LOCKSTEP)/files.f
	@{ echo "+define+PUCCH_ISSUE_CYCLES=$*"; cat $<; } > $@

$(LP_MUTANT)/issue%.f: $(LP_MUTANT)/files.f FORCE
	@{ echo "+define+PUCCH_ISSUE_CYCLES=$*"; cat $<; } > $@

# One run: a verdict line of pass or FAIL with the time taken. The run
# passes only on a zero status with both verdicts of the log, the
# testbench's and the comparison's, and neither FAIL.
define lp_lockstep_run
start=$$(date +%s.%N); \
$(call sim4_bench,$(1),$(BENCH_TOP),$(BENCH_ARGS_$(2)) $(BENCH_PERIOD),$(3)); status=$$?; \
seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(3) && grep -q '^LOCKSTEP PASS' $(3) \
  && ! grep -q -e 'BENCH FAIL' -e 'LOCKSTEP FAIL' $(3); then \
  verdict=pass; \
else \
  verdict=FAIL; \
fi
endef

# The stem is the interval and the run, such as 48/stalls
$(LP_LOCKSTEP)/issue%.verdict: $(addprefix $(LP_LOCKSTEP)/issue,$(addsuffix .f,$(LP_LOCKSTEP_ISSUES))) FORCE
	@mkdir -p $(@D)
	@$(call lp_lockstep_run,$(LP_LOCKSTEP)/issue$(*D).f,$(*F),$(basename $@).log); \
	echo "$$verdict: $(*F) at ISSUE_CYCLES $(*D), $$seconds s, $$(grep -h -e '^BENCH' -e '^LOCKSTEP' $(basename $@).log | paste -s -d ';' - | sed 's/;/; /g')" > $@

lp-lockstep-runs: $(LP_LOCKSTEP_VERDICTS)

test-lp-lockstep:
	@$(MAKE) --no-print-directory -j $(LP_UNIT_JOBS) lp-lockstep-runs
	@status=0; \
	for verdict in $(LP_LOCKSTEP_VERDICTS); do \
	  test -s $$verdict || { echo "no verdict: $$verdict"; status=1; continue; }; \
	  cat $$verdict; \
	  grep -q '^pass:' $$verdict || { grep -m 10 -e 'LOCKSTEP .* differs at' -e '^ERROR at core cycle' -e 'BENCH FAIL' $${verdict%.verdict}.log; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "test-lp-lockstep: $(words $(LP_LOCKSTEP_VERDICTS)) runs, the derivative equal to release 1.3 at every output on every edge"; \
	else \
	  echo "test-lp-lockstep: FAIL, see $(LP_LOCKSTEP)"; \
	fi; \
	exit $$status

# The comparison must fail on the changed enable and name the port. A pass
# here would mean that the comparison cannot see the read gates.
test-lp-lockstep-mutant: $(LP_MUTANT)/issue96.f
	@log=$(LP_MUTANT)/$(LP_MUTANT_RUN).log; \
	$(call lp_lockstep_run,$<,$(LP_MUTANT_RUN),$$log); \
	if grep -q '^LOCKSTEP PASS' $$log; then \
	  echo "$(LP_MUTANT_NAME): the comparison PASSED in $$seconds s, so it cannot see the changed enable ($$log)"; exit 1; \
	elif grep -q '^LOCKSTEP FAIL' $$log && grep -q 'LOCKSTEP .* differs at' $$log; then \
	  grep -m 4 'LOCKSTEP .* differs at' $$log; \
	  grep -h -e '^LOCKSTEP' -e '^BENCH' $$log; \
	  echo "$(LP_MUTANT_NAME): the comparison failed in $$seconds s, as it must"; \
	else \
	  tail -n 10 $$log; \
	  echo "$(LP_MUTANT_NAME): the run ended without the comparison's verdict ($$log)"; exit 1; \
	fi
