# Masks and DRC windows of a metal-only ECO against the released layout

PYTHON_EXE ?= /opt/eda/bin/python3
BUILD ?= build
TOP ?= lomnica_pucch
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MASKS_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Masks that release 1.3 holds as released, as in its sign-off config
MASKS_BASE_GDS ?= $(BUILD)/eco/recovered.gds
MASKS_NEW_GDS ?= $(BUILD)/r13/layout/eco.gds
MASKS_HOLD ?= M6,M7,M8,M9,V5,V6,V7,V8
MASKS_OUT ?= $(BUILD)/r13/masks.txt

# The DEF reader puts placement blockages on a layer that the kit names
# without a number, and the GDS writer gave it 31/0
MASKS_NAMES ?= 31/0=PLACEMENT_BLK

DRC_COVER_BASE ?= $(BUILD)/eco/recovered.def
DRC_COVER_NEW ?= $(BUILD)/r13/layout/eco.def
DRC_COVER_RUNS ?= $(BUILD)/signoff/$(TOP)_r13
DRC_COVER_OUT ?= $(BUILD)/r13/drc_cover.txt

MASKS_TEST := $(BUILD)/masks_test

.PHONY: mask-compare mask-compare-test drc-cover

# The layouts are read as they stand and are no prerequisites, because the
# top Makefile has rules for them and would stream or route one again
# whose inputs look newer.
mask-compare:
	@$(PYTHON_EXE) eco/mask_compare.py --base $(MASKS_BASE_GDS) --new $(MASKS_NEW_GDS) --layers $(MASKS_LYT) \
	  --top $(TOP) --hold $(MASKS_HOLD) $(addprefix --name ,$(MASKS_NAMES)) --out $(MASKS_OUT)

# Bad input: the base GDS with one box on M7 and one on V6
# Both boxes lie in the notch of the die, where no layer has shapes, so
# each one changes its mask.
mask-compare-test:
	@mkdir -p $(MASKS_TEST)
	@$(PYTHON_EXE) -c 'import re, sys; import klayout.db as db; \
	  technology = db.Technology(); technology.load(sys.argv[1]); \
	  options = technology.load_layout_options; config = options.lefdef_config; \
	  layers = dict(re.findall(r"(\S+) : (\d+/\d+)", config.layer_map.to_string())); \
	  layout = db.Layout(); layout.read(sys.argv[2]); top = layout.top_cell(); \
	  top.shapes(layout.layer(db.LayerInfo.from_string(layers["M7"]))).insert(db.DBox(200, 120, 201, 120.032)); \
	  top.shapes(layout.layer(db.LayerInfo.from_string(layers["V6"]))).insert(db.DBox(210, 130, 210.032, 130.032)); \
	  layout.write(sys.argv[3])' $(MASKS_LYT) $(MASKS_BASE_GDS) $(MASKS_TEST)/planted.gds
	@status=0; \
	$(PYTHON_EXE) eco/mask_compare.py --base $(MASKS_BASE_GDS) --new $(MASKS_TEST)/planted.gds --layers $(MASKS_LYT) \
	  --top $(TOP) --hold $(MASKS_HOLD) $(addprefix --name ,$(MASKS_NAMES)) --out $(MASKS_TEST)/report.txt \
	  > $(MASKS_TEST)/report.log 2>&1 || status=$$?; \
	grep -h '^changed masks\|^held layers\|^result' $(MASKS_TEST)/report.log; \
	[ $$status -eq 1 ] || { echo "mask-compare-test: exit $$status where 1 was expected"; exit 1; }; \
	grep -qx 'held layers changed: M7, V6' $(MASKS_TEST)/report.txt \
	  && grep -qx 'changed masks: V6, M7' $(MASKS_TEST)/report.txt \
	  || { echo "mask-compare-test: the report does not name M7 and V6 alone"; exit 1; }; \
	echo "mask-compare-test: the planted boxes fail the comparison on M7 and V6"

# DRC windows over the change
drc-cover:
	@$(PYTHON_EXE) eco/drc_cover.py --base $(DRC_COVER_BASE) --new $(DRC_COVER_NEW) --runs $(DRC_COVER_RUNS) \
	  --layers $(MASKS_LYT) --out $(DRC_COVER_OUT)

# The flow's deck on the windows over the change that no draw reached
# Each window is clipped from both layouts and checked on its own, and a
# new marker of a rule that the released layout does not break, in the clip
# or in its own sign-off run's windows, fails the check.
DRC_WINDOW_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_WINDOW_COVER ?= $(BUILD)/r13/drc_cover.txt
DRC_WINDOW_OUT ?= $(BUILD)/r13/drc_windows
DRC_WINDOW_RELEASED ?= $(BUILD)/signoff/$(TOP)_recovered/drc/window*.lyrdb

.PHONY: drc-window-check drc-window-check-test

drc-window-check:
	@$(PYTHON_EXE) eco/drc_window_check.py --base $(MASKS_BASE_GDS) --new $(MASKS_NEW_GDS) --deck $(DRC_WINDOW_DECK) \
	  --cover $(DRC_WINDOW_COVER) --out $(DRC_WINDOW_OUT) --released $(wildcard $(DRC_WINDOW_RELEASED))

# Bad input: a lone M3 square planted in one window of the new layout
drc-window-check-test:
	@mkdir -p $(MASKS_TEST)/window
	@$(PYTHON_EXE) -c 'import sys; import klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  top.shapes(layout.layer(30, 0)).insert(db.DBox(15.0, 110.0, 15.018, 110.018)); \
	  layout.write(sys.argv[2])' $(MASKS_NEW_GDS) $(MASKS_TEST)/window/planted.gds
	@printf '%s\n' '1,11     (9.969,105.600;19.938,115.200)' \
	  'windows touched by the change: 1, drawn: 0, not drawn: 1,11' > $(MASKS_TEST)/window/cover.txt
	@status=0; \
	$(PYTHON_EXE) eco/drc_window_check.py --base $(MASKS_NEW_GDS) --new $(MASKS_TEST)/window/planted.gds \
	  --deck $(DRC_WINDOW_DECK) --cover $(MASKS_TEST)/window/cover.txt --out $(MASKS_TEST)/window/run \
	  --released $(wildcard $(DRC_WINDOW_RELEASED)) \
	  > $(MASKS_TEST)/window/report.log 2>&1 || status=$$?; \
	grep -h 'added\|^result' $(MASKS_TEST)/window/report.log; \
	[ $$status -eq 1 ] || { echo "drc-window-check-test: exit $$status where 1 was expected"; exit 1; }; \
	echo "drc-window-check-test: the planted square fails the window check"
