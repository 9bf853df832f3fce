# Release 1.7: release 1.3's function at lower power, as a patch on release
# 1.3's patched copy
#
# The patch (eco/lp/rtl.patch) holds the power changes alone: a clock gate
# on each RAM wrapper's read register, opened in the cycle after the macro
# was enabled, and clock gates on the ingests' beat registers, opened by the
# handshake, and on their banks' fields. The frozen RTL, release 1.3's
# patches and the testbench are unchanged.

LP := $(BUILD)/lp
LP_SOURCE := $(LP)/source
LP_PATCHES = $(sort $(wildcard eco/lp/*.patch))

.PHONY: lp-source lp-bench

lp-source: $(LP_SOURCE)/design.json

# Patched copy of release 1.3's copy, with its description's paths moved
$(LP)/source.inputs: FORCE $(R13_SOURCE)/design.json
	$(call content_stamp,$@,eco/lp.mk $(LP_PATCHES) $(R13_SOURCE)/design.json $(shell find $(R13_SOURCE)/rtl $(R13_SOURCE)/tb -type f 2>/dev/null | sort),patch --version | head -n 1)

$(LP_SOURCE)/design.json: $(LP)/source.inputs
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -r $(R13_SOURCE)/rtl $(R13_SOURCE)/model $(R13_SOURCE)/tb $(LP_SOURCE)/
	for patch in $(LP_PATCHES); do patch -p1 -s -d $(LP_SOURCE) < $$patch || exit 1; done
	python3 -c 'import json, os, sys; \
	  old, new = sys.argv[1], sys.argv[2]; d = json.load(open(old + "/design.json")); \
	  move = lambda f: new + f[len(old):] if f.startswith(old + "/") else f; \
	  d["files"] = [move(f) for f in d["files"]]; \
	  d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	  d["model"] = move(d["model"]); \
	  missing = [f for f in d["files"] + d["bench"]["files"] if not os.path.exists(f)]; \
	  sys.exit("missing in the copy: " + " ".join(missing)) if missing else None; \
	  json.dump(d, open(new + "/design.json.tmp", "w"), indent=2)' $(R13_SOURCE) $(LP_SOURCE)
	mv $(LP_SOURCE)/design.json.tmp $@

# Testbench runs on the copy: release 1.3's runs, bit-exact against the model
lp-bench: $(LP_SOURCE)/design.json
	signoff run eco/lp/bench.toml --only design,bench --out $(LP)/bench
