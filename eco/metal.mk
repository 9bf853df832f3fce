# Metal-only ECO: a changed RTL's patch on the spares of the released layout

METAL_START ?= $(ECO_RESULTS)/recovered
METAL_OUT ?= $(R13)/layout
METAL_ROUNDS ?= 6
METAL_PREFIX ?= r13
METAL_THREADS ?= 4
METAL_TOP ?= 5
# No spare is taken within this many um of the die's edges. The abstract
# keeps every drawn shape of a 2 um band along the edges (flow/lef_outline.py,
# --edge-detail), so that pins can be reached; new wires there would change
# the LEF. The extra micron is for the wires that reach a spare's pins.
METAL_EDGE_KEEP ?= 3.0
# and the router keeps the touched nets out of the band itself
METAL_EDGE_BAND ?= 2.0

.PHONY: eco-metal eco-layout

# The patch search reuses old nets by simulation alone, so the patched
# netlist is simulated again against the changed one, with the spares in
# it and each spare flop taken for the register that it became, and proved
# against the changed RTL before anything else is judged
#
# The proof's copy names each spare flop taken after the register that it
# became, so that the checker pairs the two by name.
#
# The proof runs in a sub-make that takes the changed design's sources and
# synthesis folder. It gets a copy of the patched netlist that no rule
# makes, because through the layout rules that sub-make would otherwise
# rebuild the base layout from the changed netlist.
eco-metal: $(METAL_OUT)/eco.gds
	@mkdir -p $(METAL_OUT)/proof
	@cp $(METAL_OUT)/eco.v $(METAL_OUT)/proof/layout.v
	@python3 eco/proof_names.py $(METAL_OUT)/eco.v $(METAL_OUT)/pairs.txt $(METAL_OUT)/proof/eco.v
	@$(MAKE) --no-print-directory eco-patch PATCH_OLD=$(METAL_OUT)/proof/layout.v PATCH_OUT=$(METAL_OUT)/recheck \
	  PATCH_OPTIONS="--keep-spares --pairs $(METAL_OUT)/pairs.txt" > $(METAL_OUT)/logs/recheck.log 2>&1 || { tail -n 20 $(METAL_OUT)/logs/recheck.log; exit 1; }
	@grep -h '^compare' $(METAL_OUT)/recheck/find_patch.log
	@grep -q '^compare: 0 changed, 0 new' $(METAL_OUT)/recheck/find_patch.log \
	  || { echo "the patched netlist still differs from the changed one"; exit 1; }
	@$(MAKE) --no-print-directory equiv-eco EQUIV_ECO_NETLIST=$(METAL_OUT)/proof/eco.v \
	  DESIGN_JSON=$(R13_SOURCE)/design.json SYNTH_DIR=$(R13)/synth
	@$(MAKE) --no-print-directory spare-report SPARE_REPORT_DEF=$(METAL_OUT)/eco.def SPARE_REPORT_OPTIONS=--allow-used
	@$(MAKE) --no-print-directory mask-compare
	@grep -h '^ECO:\|^worst slack' $(METAL_OUT)/logs/*.log

eco-layout: $(METAL_OUT)/eco.gds

# Patch and spares
# Each round maps the patch, then puts every gate on the nearest free spare
# of its function. A function whose nearest free spare lies beyond the reach
# of the spare plan is barred in the next round, so the mapping moves to
# functions that the islands near the patch still hold. The last round takes
# what it gets, and fails only where a spare lies beyond three times the
# reach, about 90 ps of wire at SS; sign-off then judges the timing.
$(METAL_OUT)/assign.inputs: FORCE $(METAL_START).def $(R13)/synth.done
	$(call content_stamp,$@,eco/spare_assign.py eco/find_patch.py eco/patch.mk tools/eco/map.tcl tools/eco/map.mk flow/spare_plan.txt $(METAL_START).def $(PATCH_NEW),python3 --version; echo "rounds $(METAL_ROUNDS) prefix $(METAL_PREFIX) edge keep $(METAL_EDGE_KEEP)")

$(METAL_OUT)/edits.tcl: $(METAL_OUT)/assign.inputs
	@mkdir -p $(METAL_OUT)/logs
	@rm -f $@ $(METAL_OUT)/edits_*.tcl $(METAL_OUT)/logs/assign_*.log $(METAL_OUT)/logs/patch_*
	@reach=$$(awk '$$1 == "reach" {print $$2}' flow/spare_plan.txt); \
	barred=""; best=""; \
	for round in $$(seq 1 $(METAL_ROUNDS)); do \
	  $(MAKE) --no-print-directory eco-patch PATCH_BARRED="$$barred" > $(METAL_OUT)/logs/patch_$$round.log 2>&1 \
	    || { tail -n 20 $(METAL_OUT)/logs/patch_$$round.log; exit 1; }; \
	  python3 eco/spare_assign.py --def $(METAL_START).def --patch $(PATCH_OUT) --reach $$reach --final \
	    --edge-keep $(METAL_EDGE_KEEP) --lef $(LAYOUT_LEFS) \
	    --prefix $(METAL_PREFIX) --edits $(METAL_OUT)/edits_$$round.tcl --pairs $(METAL_OUT)/pairs_$$round.txt \
	    > $(METAL_OUT)/logs/assign_$$round.log; \
	  status=$$?; \
	  cp $(PATCH_OUT)/patch_mapped.v $(METAL_OUT)/logs/patch_mapped_$$round.v; \
	  detour=$$(sed -n 's/^largest detour: \([0-9.]*\).*/\1/p' $(METAL_OUT)/logs/assign_$$round.log); \
	  echo "round $$round, barred:$${barred:- none}: $$(grep -h '^patch gates' $(METAL_OUT)/logs/assign_$$round.log), largest detour $$detour um"; \
	  if [ $$status -eq 0 ] && { [ -z "$$best" ] || awk "BEGIN {exit !($$detour < $$best_detour)}"; }; then \
	    best=$$round; best_detour=$$detour; \
	  fi; \
	  short=$$(sed -n 's/^short: //p' $(METAL_OUT)/logs/assign_$$round.log); \
	  [ -n "$$short" ] || break; \
	  barred="$$barred $$short"; \
	done; \
	[ -n "$$best" ] || { grep -h '^FAIL' $(METAL_OUT)/logs/assign_*.log; echo "no round placed the patch"; exit 1; }; \
	echo "round $$best taken"; \
	cp $(METAL_OUT)/logs/patch_mapped_$$best.v $(METAL_OUT)/patch_mapped.v; \
	cp $(METAL_OUT)/pairs_$$best.txt $(METAL_OUT)/pairs.txt; \
	cp $(METAL_OUT)/logs/assign_$$best.log $(METAL_OUT)/logs/assign.log; \
	mv $(METAL_OUT)/edits_$$best.tcl $@

# Rewiring on the released database
$(METAL_OUT)/edit.inputs: FORCE $(METAL_OUT)/edits.tcl $(METAL_START).odb
	$(call content_stamp,$@,eco/metal_eco.tcl $(FLOW_COMMON) $(METAL_OUT)/edits.tcl $(METAL_START).odb,$(PNR) -version)

$(METAL_OUT)/edited.def $(METAL_OUT)/touched.txt &: $(METAL_OUT)/edit.inputs
	@mkdir -p $(METAL_OUT)/logs
	@echo "spares rewired on $(METAL_START).odb"
	@RESULTS_DIR=$(FLOW_RESULTS) ECO_START=$(METAL_START) ECO_OUT=$(METAL_OUT) ECO_EDITS=$(METAL_OUT)/edits.tcl \
	$(PNR) -exit -threads $(METAL_THREADS) eco/metal_eco.tcl > $(METAL_OUT)/logs/edit.log 2>&1 \
	  || { tail -n 30 $(METAL_OUT)/logs/edit.log; rm -f $(METAL_OUT)/edited.def; exit 1; }
	@grep -h '^ECO:' $(METAL_OUT)/logs/edit.log

# Wires kept, routes on M2 to M5 around everything else, and the splice
# A touched net whose old wiring reaches above M5 keeps it, less the
# branches to the pins it lost, so the masks above M5 stay as released.
$(METAL_OUT)/pruned.def $(METAL_OUT)/plan.json $(METAL_OUT)/plan.tcl &: $(METAL_OUT)/edited.def $(METAL_OUT)/touched.txt eco/hold_wires.py
	python3 eco/hold_wires.py --top $(METAL_TOP) prepare --edited $(METAL_OUT)/edited.def --touched $(METAL_OUT)/touched.txt \
	  --out-def $(METAL_OUT)/pruned.def --plan $(METAL_OUT)/plan.json --plan-tcl $(METAL_OUT)/plan.tcl \
	  | tee $(METAL_OUT)/logs/prepare.log

$(METAL_OUT)/routed.def: $(METAL_OUT)/pruned.def $(METAL_OUT)/plan.tcl eco/hold_route.tcl eco/metal.mk
	@mkdir -p $(METAL_OUT)/reports
	@start=$$(date +%s); \
	ECO_OUT=$(METAL_OUT) ECO_LEFS="$(LAYOUT_LEFS)" ECO_THREADS=$(METAL_THREADS) ECO_TOP=$(METAL_TOP) ECO_EDGE_BAND=$(METAL_EDGE_BAND) \
	$(PNR) -exit -threads $(METAL_THREADS) eco/hold_route.tcl > $(METAL_OUT)/logs/route.log 2>&1 \
	  || { tail -n 30 $(METAL_OUT)/logs/route.log; rm -f $@; exit 1; }; \
	echo "routing of the touched nets took $$(( $$(date +%s) - start )) s"
	@grep -h '^held' $(METAL_OUT)/logs/route.log

$(METAL_OUT)/eco.def: $(METAL_OUT)/routed.def $(METAL_OUT)/plan.json eco/hold_wires.py
	python3 eco/hold_wires.py --top $(METAL_TOP) splice --pruned $(METAL_OUT)/pruned.def --routed $(METAL_OUT)/routed.def \
	  --plan $(METAL_OUT)/plan.json --out-def $@

# Design rules around the change, database, netlist and timing
$(METAL_OUT)/eco.odb $(METAL_OUT)/eco.v &: $(METAL_OUT)/eco.def eco/metal_finish.tcl $(FLOW_SDC)
	@RESULTS_DIR=$(FLOW_RESULTS) ECO_OUT=$(METAL_OUT) ECO_THREADS=$(METAL_THREADS) ECO_PREFIX=$(METAL_PREFIX) FUNC_SDC=$(FLOW_SDC) \
	$(PNR) -exit -threads $(METAL_THREADS) eco/metal_finish.tcl > $(METAL_OUT)/logs/finish.log 2>&1 \
	  || { tail -n 30 $(METAL_OUT)/logs/finish.log; rm -f $(METAL_OUT)/eco.odb $(METAL_OUT)/eco.v; exit 1; }
	@grep -h '^ECO:\|^worst slack' $(METAL_OUT)/logs/finish.log
	@grep -q '^ECO: design rules checked around [0-9]* nets, 0 violations' $(METAL_OUT)/logs/finish.log \
	  || { echo "design rule violations around the change ($(METAL_OUT)/reports/drc)"; rm -f $(METAL_OUT)/eco.odb; exit 1; }

# GDS of the patched layout, streamed as the release's
$(METAL_OUT)/eco.gds: $(METAL_OUT)/eco.def $(METAL_OUT)/eco.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(RECOVER_CELL_GDS)) \
	  --allow-empty 'fakeram_.*' --out $@ > $(METAL_OUT)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(METAL_OUT)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(METAL_OUT)/logs/gds.log
