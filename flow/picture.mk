# Placement picture of the recovered layout for the README

BUILD ?= build
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_HOME ?= /opt/orfs/flow
KIT_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
MACROS ?= fakeram_256x128 fakeram_256x64

# The DEF gives no cell sizes, so the picture reads them from the kit's LEFs
PICTURE_DEF := $(BUILD)/eco/recovered.def
PICTURE_LAYOUT ?= the recovered layout
PICTURE_LEFS := $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)

.PHONY: placement-picture

placement-picture: $(BUILD)/views/placement.png

$(BUILD)/views/placement.png: $(PICTURE_DEF) flow/placement_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/placement_picture.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) --layout "$(PICTURE_LAYOUT)" --out $@
