# Release 1.6: release 1.3's function with wide RAMs, as a patch on release
# 1.3's patched copy
#
# The patch (eco/wide/rtl.patch) holds the RAM change alone: a wrapper for
# the 256x256 macro, which takes each bank of the channel-estimate buffer in
# one macro, the reorder buffer in one 256x128 macro through the existing
# 128-bit wrapper, and the instances at the top. The frozen RTL, release
# 1.3's patches and the testbench are unchanged; the 256x256 macro's model
# stands beside the others in tb/models.

WIDE := $(BUILD)/wide
WIDE_SOURCE := $(WIDE)/source
WIDE_PATCHES = $(sort $(wildcard eco/wide/*.patch))
WIDE_MACROS := fakeram_256x128 fakeram7_256x256

.PHONY: wide-source wide-bench

wide-source: $(WIDE_SOURCE)/design.json

# Patched copy of release 1.3's copy
# Its description names the wide wrapper in place of the 256x64 one and the
# 256x256 macro's model in place of the 256x64 macro's, and its RAM set is
# the two macros that it uses; the bench runs are release 1.3's.
$(WIDE)/source.inputs: FORCE $(R13_SOURCE)/design.json
	$(call content_stamp,$@,eco/wide.mk $(WIDE_PATCHES) $(R13_SOURCE)/design.json $(shell find $(R13_SOURCE)/rtl $(R13_SOURCE)/tb -type f 2>/dev/null | sort),patch --version | head -n 1)

$(WIDE_SOURCE)/design.json: $(WIDE)/source.inputs
	rm -rf $(WIDE_SOURCE)
	mkdir -p $(WIDE_SOURCE)
	cp -r $(R13_SOURCE)/rtl $(R13_SOURCE)/model $(R13_SOURCE)/tb $(WIDE_SOURCE)/
	for patch in $(WIDE_PATCHES); do patch -p1 -s -d $(WIDE_SOURCE) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  old, new = sys.argv[1], sys.argv[2]; d = json.load(open(old + "/design.json")); \
	  swap = {"rtl/sram_256x64.sv": "rtl/sram_256x256.sv", "tb/models/fakeram_256x64.v": "tb/models/fakeram7_256x256.v"}; \
	  move = lambda f: new + "/" + swap.get(f[len(old) + 1:], f[len(old) + 1:]) if f.startswith(old + "/") else f; \
	  d["files"] = [move(f) for f in d["files"]]; \
	  d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	  d["model"] = move(d["model"]); \
	  d["macros"] = ["fakeram_256x128", "fakeram7_256x256"]; \
	  missing = [f for f in d["files"] + d["bench"]["files"] if not __import__("os").path.exists(f)]; \
	  sys.exit("missing in the copy: " + " ".join(missing)) if missing else None; \
	  json.dump(d, open(new + "/design.json.tmp", "w"), indent=2)' $(R13_SOURCE) $(WIDE_SOURCE)
	mv $(WIDE_SOURCE)/design.json.tmp $@

# Testbench runs on the copy: release 1.3's runs, bit-exact against the model
wide-bench: $(WIDE_SOURCE)/design.json
	signoff run eco/wide/bench.toml --only design,bench --out $(WIDE)/bench
