# Unit benches of release 1.6's merged RAM wrappers against release 1.3's pairs

WIDE_SOURCE ?= $(BUILD)/wide/source
WIDE_UNIT_DIR := tests/unit/wide
WIDE_UNIT_BUILD := $(BUILD)/unit/wide
WIDE_UNIT_SEEDS ?= 1 2 3 4
WIDE_UNIT_CYCLES ?= 200000
WIDE_UNIT_THREADS := 2
VERILATOR ?= verilator

# Wrappers from the derivative's copy, which keeps release 1.3's pair
# wrappers unchanged. Its description is written last and stands for all
# three as a prerequisite.
WIDE_UNIT_RTL = $(addprefix $(WIDE_SOURCE)/rtl/,sram_256x256.sv sram_256x128.sv sram_256x64.sv)
WIDE_UNIT_MODELS := tb/models/fakeram7_256x256.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
WIDE_UNIT_BENCH := $(WIDE_UNIT_DIR)/wide_pairs.sv $(WIDE_UNIT_DIR)/wide_wrappers_tb.sv

# Units: the channel-estimate bank at 256 bits, the reorder buffer at 128
WIDE_UNIT_WIDTH_ce := 256
WIDE_UNIT_WIDTH_rob := 128

.PHONY: test-wide-wrappers test-wide-wrappers-swap

test-wide-wrappers: $(foreach unit,ce rob,$(foreach seed,$(WIDE_UNIT_SEEDS),$(WIDE_UNIT_BUILD)/$(unit)_seed$(seed).pass))

# $(call wide_unit_binary,NAME,UNIT,SWAP)
define wide_unit_binary
$(WIDE_UNIT_BUILD)/$(1)/Vwide_wrappers_tb: $(WIDE_SOURCE)/design.json $(WIDE_UNIT_BENCH) $(WIDE_UNIT_MODELS)
	@mkdir -p $$(@D)
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -j $(WIDE_UNIT_THREADS) -Wno-fatal \
	  -GWIDTH=$(WIDE_UNIT_WIDTH_$(2)) -GSWAP_HALVES=$(3) --top-module wide_wrappers_tb --Mdir $$(@D) \
	  $(WIDE_UNIT_RTL) $(WIDE_UNIT_MODELS) $(WIDE_UNIT_BENCH) > $$(@D)/build.log 2>&1 \
	  || { tail -n 30 $$(@D)/build.log; exit 1; }
endef

$(eval $(call wide_unit_binary,ce,ce,0))
$(eval $(call wide_unit_binary,rob,rob,0))
$(eval $(call wide_unit_binary,ce_swap,ce,1))
$(eval $(call wide_unit_binary,rob_swap,rob,1))

# $(call wide_unit_run,UNIT,SEED)
define wide_unit_run
$(WIDE_UNIT_BUILD)/$(1)_seed$(2).pass: $(WIDE_UNIT_BUILD)/$(1)/Vwide_wrappers_tb
	rm -f $$@
	$$< +seed=$(2) +cycles=$(WIDE_UNIT_CYCLES) > $$(basename $$@).log 2>&1 \
	  || { tail -n 20 $$(basename $$@).log; exit 1; }
	@grep -h "^PASS" $$(basename $$@).log
	@touch $$@
endef

$(foreach unit,ce rob,$(foreach seed,$(WIDE_UNIT_SEEDS),$(eval $(call wide_unit_run,$(unit),$(seed)))))

# The swapped pairs must fail, with the mismatch shown. A pass here would
# mean that the bench cannot see the halves.
test-wide-wrappers-swap: $(WIDE_UNIT_BUILD)/ce_swap/Vwide_wrappers_tb $(WIDE_UNIT_BUILD)/rob_swap/Vwide_wrappers_tb
	@status=0; \
	for unit in ce rob; do \
	  log=$(WIDE_UNIT_BUILD)/$${unit}_swap.log; \
	  if $(WIDE_UNIT_BUILD)/$${unit}_swap/Vwide_wrappers_tb +seed=1 +cycles=$(WIDE_UNIT_CYCLES) > $$log 2>&1; then \
	    echo "$$unit with swapped halves: the bench PASSED, so it cannot tell the halves apart ($$log)"; status=1; \
	  elif grep -q '^MISMATCH' $$log && grep -q 'FAIL wide_wrappers_tb' $$log; then \
	    grep -m 4 '^MISMATCH' $$log; \
	    echo "$$unit with swapped halves: the bench failed as it must"; \
	  else \
	    tail -n 10 $$log; \
	    echo "$$unit with swapped halves: the bench stopped without reporting a mismatch ($$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
