# Release 1.3: the functional change as patches on a copy of the released sources

R13 := $(BUILD)/r13
R13_SOURCE := $(R13)/source
R13_PATCHES = $(sort $(wildcard eco/r13/*.patch))
R13_COPIED = $(shell find rtl model tb -type f -not -path '*/__pycache__/*' | sort)

.PHONY: r13-source r13-synth r13-bench

r13-source: $(R13_SOURCE)/design.json

# Patched copy
# RTL, testbench and model move to the copy. The test cases stay those of
# tests/, since the model's outputs do not change.
$(R13)/source.inputs: FORCE
	$(call content_stamp,$@,$(R13_PATCHES) eco/r13/bench_runs.txt design.json $(R13_COPIED),patch --version | head -n 1)

$(R13_SOURCE)/design.json: $(R13)/source.inputs
	rm -rf $(R13_SOURCE)
	mkdir -p $(R13_SOURCE)
	cp -r rtl model tb $(R13_SOURCE)/
	rm -rf $(R13_SOURCE)/model/__pycache__
	for patch in $(R13_PATCHES); do patch -p1 -s -d $(R13_SOURCE) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  root, runs = sys.argv[1], sys.argv[2]; d = json.load(open("design.json")); \
	  d["files"] = [root + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	  d["bench"]["plusargs"] = [line.strip() for line in open(runs) if line.strip() and not line.startswith("#")]; \
	  d["model"] = root + "/" + d["model"]; \
	  json.dump(d, open(root + "/design.json.tmp", "w"), indent=2)' $(R13_SOURCE) eco/r13/bench_runs.txt
	mv $(R13_SOURCE)/design.json.tmp $@

# Synthesis by the project's own rule and settings
r13-synth: $(R13)/synth.done

# The sub-make builds the netlist by the synthesis rule, whose target has
# the same name, so the stamp here stands for it
$(R13)/synth.done: $(R13_SOURCE)/design.json FORCE
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(R13)/synth DESIGN_JSON=$(R13_SOURCE)/design.json
	@touch $@

# Testbench runs on the copy
r13-bench: $(R13_SOURCE)/design.json
	signoff run eco/r13/bench.toml --only design,bench --out $(R13)/bench

# DRC windows over the change
# Sign-off's DRC draws a sample of the die's windows, weighted by wire
# count, and each listed seed draws another. Together with the whole run
# they must cover every window that the change's wires touch. Windows that
# no draw reaches are checked by the flow's deck on clips of both layouts,
# which stands in and does not make the target pass.
R13_DRC_SEEDS = $(shell grep -v '^\#' eco/r13/drc_seeds.txt)
R13_DRC_RUNS = $(addprefix $(R13)/drc_seeds/,$(R13_DRC_SEEDS))
R13_SEED_CORES ?=

.PHONY: r13-drc-seeds r13-drc-cover

r13-drc-seeds: $(addsuffix /drc.done,$(R13_DRC_RUNS))

$(R13)/drc_seeds/%/drc.done: $(R13)/layout/eco.gds
	@mkdir -p $(R13)/drc_seeds
	signoff run signoff/$(TOP)_r13.toml --only drc --seed $* $(if $(R13_SEED_CORES),-j $(R13_SEED_CORES)) \
	  --out $(R13)/drc_seeds/$* > $(R13)/drc_seeds/$*.log 2>&1 \
	  || { tail -n 5 $(R13)/drc_seeds/$*.log; exit 1; }
	@touch $@

r13-drc-cover:
	@$(MAKE) --no-print-directory -j 3 r13-drc-seeds
	@$(MAKE) --no-print-directory drc-cover DRC_COVER_RUNS="$(BUILD)/signoff/$(TOP)_r13 $(R13_DRC_RUNS)" \
	  DRC_COVER_OUT=$(R13)/drc_cover.txt && exit 0; \
	$(MAKE) --no-print-directory drc-window-check DRC_WINDOW_COVER=$(R13)/drc_cover.txt; \
	echo "r13-drc-cover: sign-off's draws leave windows over the change unchecked, and the flow's deck stood in for them"; \
	exit 1
