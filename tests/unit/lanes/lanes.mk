# Unit benches of the filter lanes, the IDFT and the reorder buffer

LANES_DIR := tests/unit/lanes
LANES_BUILD := $(BUILD)/unit/lanes
LANES_ISSUE_CYCLES ?= 48 64 96
LANES_THREADS ?= 3
VERILATOR ?= verilator

LANES_RTL := rtl/pucch_pkg.sv rtl/clock_gate.sv rtl/cmac_lane.sv rtl/filter_lanes.sv \
             rtl/idft12.sv rtl/deprecode_buf.sv rtl/sram_256x128.sv rtl/sram_256x64.sv
LANES_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
LANES_BENCHES := filter_lanes_tb idft12_tb deprecode_buf_tb

# Vectors of each bench
filter_lanes_tb_CASES := tests/cases/units/stages
idft12_tb_CASES := tests/cases/units/idft12
deprecode_buf_tb_CASES := tests/cases/units/idft12

LANES_RUNS := $(foreach cycles,$(LANES_ISSUE_CYCLES),$(foreach bench,$(LANES_BENCHES),$(LANES_BUILD)/$(bench)_$(cycles).pass))

.PHONY: test-lanes lint-lanes

test-lanes: lint-lanes $(LANES_RUNS)

# One binary per bench and issue interval
define lanes_bench
$(LANES_BUILD)/$(1)_$(2)/V$(1): $(LANES_DIR)/$(1).sv $(LANES_RTL) $(LANES_MODELS)
	@mkdir -p $$(@D)
	$(VERILATOR) --binary --timing --assert -j $(LANES_THREADS) -Wno-fatal -Wno-LATCH \
	  +define+PUCCH_ISSUE_CYCLES=$(2) --top-module $(1) --Mdir $$(@D) \
	  $(LANES_RTL) $(LANES_MODELS) $(LANES_DIR)/$(1).sv > $$(@D)/build.log 2>&1 \
	  || { tail -n 30 $$(@D)/build.log; exit 1; }

$(LANES_BUILD)/$(1)_$(2).pass: $(LANES_BUILD)/$(1)_$(2)/V$(1) $(wildcard $($(1)_CASES)/*.hex)
	rm -f $$@
	$$< +cases=$($(1)_CASES) +seed=$(2) > $$(basename $$@).log 2>&1 || { tail -n 30 $$(basename $$@).log; exit 1; }
	@grep -h "bit-exact" $$(basename $$@).log
	@touch $$@
endef

$(foreach cycles,$(LANES_ISSUE_CYCLES),$(foreach bench,$(LANES_BENCHES),$(eval $(call lanes_bench,$(bench),$(cycles)))))

# Lint of the units alone, at every issue interval
lint-lanes:
	@for cycles in $(LANES_ISSUE_CYCLES); do \
	  for top in filter_lanes idft12 deprecode_buf; do \
	    $(VERILATOR) --lint-only -Wall $(LANES_DIR)/lint.vlt +define+PUCCH_ISSUE_CYCLES=$$cycles \
	      --top-module $$top rtl/pucch_pkg.sv rtl/clock_gate.sv rtl/cmac_lane.sv rtl/$$top.sv \
	      tb/models/ICGx1_ASAP7_75t_R.v || exit 1; \
	  done; \
	done
