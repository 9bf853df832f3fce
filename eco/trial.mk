# Trial functional change for the metal-only ECO flow, kept out of the release

TRIAL := $(BUILD)/eco_trial
TRIAL_SOURCE := $(TRIAL)/source
TRIAL_PATCHES := eco/trial/rtl.patch eco/trial/model.patch
TRIAL_COPIED = $(shell find rtl model tests/cases -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco-trial-source eco-trial-cases eco-trial-synth eco-trial-bench

eco-trial-source: $(TRIAL_SOURCE)/design.json

# Patched copy
$(TRIAL)/source.inputs: FORCE
	$(call content_stamp,$@,$(TRIAL_PATCHES) design.json $(TRIAL_COPIED),patch --version | head -n 1)

# RTL files, the bench data and the model move to the copy, and the bench
# files stay those of tb/.
$(TRIAL_SOURCE)/design.json: $(TRIAL)/source.inputs
	rm -rf $(TRIAL_SOURCE)
	mkdir -p $(TRIAL_SOURCE)/tests
	cp -r rtl model $(TRIAL_SOURCE)/
	cp -r tests/cases $(TRIAL_SOURCE)/tests/
	rm -rf $(TRIAL_SOURCE)/model/__pycache__
	patch -p1 -s -d $(TRIAL_SOURCE) < eco/trial/rtl.patch
	patch -p1 -s -d $(TRIAL_SOURCE) < eco/trial/model.patch
	python3 -c 'import json, sys; \
	  root = sys.argv[1]; d = json.load(open("design.json")); \
	  d["files"] = [root + "/" + f for f in d["files"]]; \
	  d["bench"]["data"] = [root + "/" + f for f in d["bench"]["data"]]; \
	  d["model"] = root + "/" + d["model"]; \
	  json.dump(d, open(root + "/design.json.tmp", "w"), indent=2)' $(TRIAL_SOURCE)
	mv $(TRIAL_SOURCE)/design.json.tmp $@

# Test cases from the trial model
# The copy is written again whenever an input changes, with the released
# cases in it, so the cases follow the copy and not a stamp of their own.
eco-trial-cases: $(TRIAL)/cases.done

$(TRIAL)/cases.done: $(TRIAL_SOURCE)/design.json
	$(MAKE) --no-print-directory -C $(TRIAL_SOURCE) -f model/model.mk cases > $(TRIAL)/cases.log 2>&1 \
	  || { tail -n 20 $(TRIAL)/cases.log; exit 1; }
	touch $@

# Synthesis by the project's own rule and settings
eco-trial-synth: $(TRIAL)/synth.done

# The sub-make builds the netlist by the synthesis rule, whose target has
# the same name, so the stamp here stands for it
$(TRIAL)/synth.done: $(TRIAL_SOURCE)/design.json FORCE
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(TRIAL)/synth DESIGN_JSON=$(TRIAL_SOURCE)/design.json
	@touch $@

# Locked testbench on the trial RTL and cases
# The bench opens tests/cases below the folder that the sign-off command
# runs from, so it runs in a view of the project whose tests/ is the copy's
# and whose other entries link to the checkout. Lines that the sign-off
# command adds to a run log (SIGNOFF ...) are passed over.
TRIAL_VIEW := $(TRIAL)/view
TRIAL_BENCH := $(TRIAL)/bench

$(TRIAL_VIEW)/tests: $(TRIAL)/cases.done
	rm -rf $(TRIAL_VIEW)
	mkdir -p $(TRIAL_VIEW)
	for entry in $(filter-out tests,$(wildcard *)); do ln -s $(CURDIR)/$$entry $(TRIAL_VIEW)/$$entry; done
	ln -s $(abspath $(TRIAL_SOURCE))/tests $(TRIAL_VIEW)/tests

eco-trial-bench: $(TRIAL_VIEW)/tests
	cd $(TRIAL_VIEW) && signoff run eco/trial/bench.toml --only design,bench --out $(TRIAL_BENCH)
	@runs=0; \
	for log in $(TRIAL_BENCH)/bench/run.*.log; do \
	  runs=$$((runs + 1)); \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^[[:space:]]*$$' "$$log" | tail -n 1); \
	  [ "$$verdict" = "BENCH PASS" ] || { echo "no BENCH PASS at the end of $$log"; exit 1; }; \
	done; \
	[ $$runs -eq 12 ] || { echo "$$runs bench runs, not 12"; exit 1; }; \
	echo "trial bench: 12 of 12 runs end in BENCH PASS"

# Rounding ties on the IDFT alone
# No set of the bench holds a tie with an odd result, so the tie rule is
# checked with the IDFT's unit testbench on vectors of its own.
TRIAL_TIES := $(TRIAL)/ties
TRIAL_TIES_RTL = $(addprefix $(TRIAL_SOURCE)/rtl/,pucch_pkg.sv clock_gate.sv idft12.sv)

.PHONY: eco-trial-ties

eco-trial-ties: $(TRIAL_SOURCE)/design.json
	rm -rf $(TRIAL_TIES)
	python3 eco/trial/tie_cases.py --model $(TRIAL_SOURCE)/model --output $(TRIAL_TIES)/cases
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-LATCH +define+PUCCH_ISSUE_CYCLES=96 \
	  --top-module idft12_tb --Mdir $(TRIAL_TIES)/obj $(TRIAL_TIES_RTL) tb/models/ICGx1_ASAP7_75t_R.v \
	  tests/unit/lanes/idft12_tb.sv > $(TRIAL_TIES)/build.log 2>&1 || { tail -n 20 $(TRIAL_TIES)/build.log; exit 1; }
	$(TRIAL_TIES)/obj/Vidft12_tb +cases=$(TRIAL_TIES)/cases +seed=96 > $(TRIAL_TIES)/run.log 2>&1 \
	  || { grep -m 10 ERROR $(TRIAL_TIES)/run.log; tail -n 3 $(TRIAL_TIES)/run.log; exit 1; }
	@grep -h "bit-exact" $(TRIAL_TIES)/run.log

# Sign-off of the metal-only ECO
# It runs in the view, so that the bench and the workload of the power
# check read the trial's cases. Coverage and mutants judge the testbench on
# the RTL and are left to the release; lock, rebuilt, levels, faults and
# record have nothing to judge in a trial.
TRIAL_CHECKS := design,bench,gatesim,logic,timing,layout,decks,goals

.PHONY: eco-trial-signoff

eco-trial-signoff: $(TRIAL_VIEW)/tests
	cd $(TRIAL_VIEW) && signoff run signoff/lomnica_pucch_eco_trial.toml --only $(TRIAL_CHECKS) --out $(abspath $(TRIAL))/signoff
