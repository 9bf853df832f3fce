# Nearly dependent users at the ports: the dependent set on the RTL, and on a copy with the old pivot clamp

DEPENDENT_DIR := tests/unit/dependent
DEPENDENT_BUILD := $(BUILD)/unit/dependent
DEPENDENT_TOPS := $(BENCH_TOP) dependent_monitor
DEPENDENT_ARGS := +test=workload +set=dependent $(BENCH_PERIOD)
# The bench files of the design in hand, since release 1.3 and the
# derivatives carry their own copy of the testbench and RAM models
DEPENDENT_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))') \
                  $(DEPENDENT_DIR)/dependent_monitor.sv

# Copy of the RTL with the old pivot clamp
DEPENDENT_MUTANT := $(DEPENDENT_BUILD)/mutant
DEPENDENT_MUTANT_K := 14

.PHONY: test-dependent test-dependent-mutant

$(DEPENDENT_BUILD)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_RTL) $(DEPENDENT_BENCH) > $@

# Made on every call, so that it follows rtl/
$(DEPENDENT_MUTANT)/files.f: FORCE
	@rm -rf $(@D)/rtl; mkdir -p $(@D)/rtl
	@cp $(BENCH_RTL) $(@D)/rtl/
	@sed -i 's/\(PIVOT_CLAMP_K *= *\)[0-9]*;/\1$(DEPENDENT_MUTANT_K);/' $(@D)/rtl/pucch_pkg.sv
	@grep -q 'PIVOT_CLAMP_K = $(DEPENDENT_MUTANT_K);' $(@D)/rtl/pucch_pkg.sv \
	  || { echo "no PIVOT_CLAMP_K in $(@D)/rtl/pucch_pkg.sv"; exit 1; }
	@printf '%s\n' $(addprefix $(@D)/rtl/,$(notdir $(BENCH_RTL))) $(DEPENDENT_BENCH) > $@

# $(call dependent_run,FOLDER): one run and its verdicts in FOLDER, with
# the simulator's and the checker's status and the time of both
define dependent_run
start=$$(date +%s.%N); \
$(call sim4_bench,$(1)/files.f,$(DEPENDENT_TOPS),$(DEPENDENT_ARGS),$(1)/run.log); sim_status=$$?; \
$(PYTHON) $(DEPENDENT_DIR)/dependent_check.py $(1)/run.log > $(1)/verdicts.txt; status=$$?; \
seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
grep -v '^DEPENDENT OUT ' $(1)/run.log | grep -m 6 -e '^ERROR' -e '^DEPENDENT L saturated'; \
cat $(1)/verdicts.txt
endef

test-dependent: $(DEPENDENT_BUILD)/files.f
	@$(call dependent_run,$(DEPENDENT_BUILD)); \
	if [ $$sim_status -eq 0 ] && [ $$status -eq 0 ] && grep -qx 'DEPENDENT PASS' $(DEPENDENT_BUILD)/verdicts.txt; then \
	  echo "test-dependent: pass in $$seconds s"; \
	else \
	  echo "test-dependent: FAIL in $$seconds s, see $(DEPENDENT_BUILD)/run.log"; exit 1; \
	fi

# The test must fail on the old clamp with an output off the float MMSE or
# a saturated L, not only with a difference from the vectors
test-dependent-mutant: $(DEPENDENT_MUTANT)/files.f
	@$(call dependent_run,$(DEPENDENT_MUTANT)); \
	if grep -qx 'DEPENDENT PASS' $(DEPENDENT_MUTANT)/verdicts.txt; then \
	  echo "pivot clamp at K = $(DEPENDENT_MUTANT_K): the test PASSED in $$seconds s, so it cannot see the old clamp"; exit 1; \
	elif ! grep -q '^BENCH ' $(DEPENDENT_MUTANT)/run.log || ! grep -q '^DEPENDENT L outputs ' $(DEPENDENT_MUTANT)/run.log; then \
	  tail -n 10 $(DEPENDENT_MUTANT)/run.log; \
	  echo "pivot clamp at K = $(DEPENDENT_MUTANT_K): the run ended without the verdicts ($(DEPENDENT_MUTANT)/run.log)"; exit 1; \
	elif grep -q -e '^DEPENDENT float: FAIL' -e '^DEPENDENT l: FAIL' $(DEPENDENT_MUTANT)/verdicts.txt; then \
	  echo "pivot clamp at K = $(DEPENDENT_MUTANT_K): the test failed in $$seconds s, as it must"; \
	else \
	  echo "pivot clamp at K = $(DEPENDENT_MUTANT_K): only the comparison with the vectors failed ($$seconds s)"; exit 1; \
	fi
