# Read-data hold: the top-level testbench in four states with RAM models that drive X while idle

XREAD := $(WIDE)/xread
XREAD_DIR := eco/wide/xread
XREAD_TOPS := $(BENCH_TOP) xread_probe

# Sets of runs, named COPY-MODELS or COPY-MODELS-ISSUE
# The hold sets keep the copy's own RAM models, the x sets take the models
# that drive X, and the late sets take faulty models that every run must
# reject. A set with an issue interval runs what bench-issue runs, the others
# run every run of the copy's description at the design's interval.
XREAD_SETS := wide-hold wide-x wide-late r13-hold r13-x r13-late wide-x-48 wide-x-64 r13-x-48 r13-x-64
XREAD_SOURCE_wide = $(WIDE_SOURCE)
XREAD_SOURCE_r13 = $(R13_SOURCE)
XREAD_MODELS_hold :=
XREAD_MODELS_x := $(XREAD_DIR)/models
XREAD_MODELS_late := $(XREAD_DIR)/late
XREAD_ISSUE_RUNS := workload stalls

xread_part = $(word $(2),$(subst -, ,$(1)))

.PHONY: wide-read-hold-x

wide-read-hold-x: $(foreach set,$(XREAD_SETS),$(XREAD)/$(set)/verdicts.txt)
	@status=0; \
	for set in $(XREAD_SETS); do \
	  verdicts=$(XREAD)/$$set/verdicts.txt; \
	  case $$set in *-late*) want=fail ;; *) want=pass ;; esac; \
	  runs=$$(wc -l < $$verdicts); matched=$$(grep -c "^$$want " $$verdicts); \
	  if [ $$runs -gt 0 ] && [ $$matched -eq $$runs ]; then \
	    echo "read hold $$set: $$matched of $$runs runs $$want, as they must"; \
	  else \
	    grep -v "^$$want " $$verdicts; \
	    echo "read hold $$set: FAIL, $$matched of $$runs runs $$want"; status=1; \
	  fi; \
	done > $(XREAD)/summary.txt; \
	for set in $(XREAD_SETS); do \
	  grep -h '^XREAD ' $(XREAD)/$$set/run*.log | awk -v set=$$set \
	    '{ cycles[$$2] += $$9; unknown[$$2] += $$7; captures[$$2] += $$13; taken[$$2] += $$11 } \
	     END { for (path in cycles) printf "%s %s read data unknown in %d of %d cycles, %d of %d captures unknown\n", \
	           set, path, unknown[path], cycles[path], taken[path], captures[path] }' | sort; \
	done >> $(XREAD)/summary.txt; \
	cat $(XREAD)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "wide-read-hold-x: FAIL, see $(XREAD)"; fi; \
	exit $$status

# One set
# A run passes on a zero status with BENCH PASS and the probe's counts, and
# fails on a nonzero status with BENCH FAIL or the probe's error. Anything
# else means that the run did not get as far as a verdict, which no set
# accepts.
$(XREAD)/%/verdicts.txt: $(WIDE_SOURCE)/design.json $(R13_SOURCE)/design.json $(XREAD_DIR)/xread_probe.sv FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@python3 -c 'import json, os, sys; \
	  design, models, issue, out, probe = sys.argv[1:6]; d = json.load(open(design)); \
	  files = d["files"] + d["bench"]["files"]; \
	  rams = [f for f in files if "/tb/models/fakeram" in f]; \
	  sys.exit("no RAM model in " + design) if not rams else None; \
	  swap = {f: models + "/" + os.path.basename(f) for f in rams} if models else {}; \
	  files = [swap.get(f, f) for f in files] + [probe]; \
	  missing = [f for f in files if not os.path.exists(f)]; \
	  sys.exit("missing: " + " ".join(missing)) if missing else None; \
	  open(out + "/files.f", "w").write("\n".join(["+define+PUCCH_ISSUE_CYCLES=" + issue] + files) + "\n"); \
	  open(out + "/runs.txt", "w").write("\n".join(d["bench"]["plusargs"]) + "\n")' \
	  $(XREAD_SOURCE_$(call xread_part,$*,1))/design.json "$(XREAD_MODELS_$(call xread_part,$*,2))" \
	  $(or $(call xread_part,$*,3),$(BENCH_ISSUE)) $(@D) $(XREAD_DIR)/xread_probe.sv
	$(if $(call xread_part,$*,3),@printf '%s\n' $(foreach run,$(XREAD_ISSUE_RUNS),"$(BENCH_ARGS_$(run))") > $(@D)/runs.txt)
	@number=0; \
	while read -r args; do \
	  number=$$((number + 1)); log=$(@D)/run$$number.log; \
	  $(call sim4_bench,$(@D)/files.f,$(XREAD_TOPS),$$args $(BENCH_PERIOD),$$log); status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q '^XREAD ce:' $$log; then \
	    verdict=pass; \
	  elif [ $$status -ne 0 ] && grep -q -e '^BENCH FAIL' -e 'read data unknown where it is taken' $$log; then \
	    verdict=fail; \
	  else \
	    verdict=broken; \
	  fi; \
	  echo "$$verdict run$$number $$args" >> $@.tmp; \
	done < $(@D)/runs.txt
	@mv $@.tmp $@
