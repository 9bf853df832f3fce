# Unit benches of the normalizer, reciprocal, factorization and apply

MATH_DIR := tests/unit/math
MATH_BUILD := $(BUILD)/unit/math
MATH_ISSUE_CYCLES ?= 48 64 96
MATH_THREADS ?= 3
MATH_RANDOM ?= 4000
VERILATOR ?= verilator

MATH_RTL := rtl/pucch_pkg.sv rtl/clock_gate.sv rtl/round_mac.sv rtl/recip_unit.sv \
            rtl/gram_norm.sv rtl/ldl_inv.sv rtl/mmse_apply.sv
MATH_MODELS := tb/models/ICGx1_ASAP7_75t_R.v
MATH_CASES := tests/cases/units
MATH_BENCHES := gram_norm_tb ldl_inv_tb mmse_apply_tb math_chain_tb

gram_norm_tb_ARGS := +cases=$(MATH_CASES)/stages +random=$(MATH_RANDOM)
ldl_inv_tb_ARGS := +cases=$(MATH_CASES)/stages +random=$(MATH_RANDOM)
mmse_apply_tb_ARGS := +cases=$(MATH_CASES)/stages +random=$(MATH_RANDOM)
math_chain_tb_ARGS := +cases=$(MATH_CASES)/stages +random=$(MATH_RANDOM)
recip_unit_tb_ARGS := +cases=$(MATH_CASES)/recip

# The reciprocal does not depend on the issue interval and runs once
MATH_RUNS := $(MATH_BUILD)/recip_unit_tb_64.pass \
             $(foreach cycles,$(MATH_ISSUE_CYCLES),$(foreach bench,$(MATH_BENCHES),$(MATH_BUILD)/$(bench)_$(cycles).pass))

.PHONY: test-math lint-math

test-math: lint-math $(MATH_RUNS)

# One binary per bench and issue interval
define math_bench
$(MATH_BUILD)/$(1)_$(2)/V$(1): $(MATH_DIR)/$(1).sv $(MATH_DIR)/math_ref_pkg.sv $(MATH_RTL) $(MATH_MODELS)
	@mkdir -p $$(@D)
	$(VERILATOR) --binary --timing --assert -j $(MATH_THREADS) -Wno-fatal \
	  +define+PUCCH_ISSUE_CYCLES=$(2) --top-module $(1) --Mdir $$(@D) \
	  $(MATH_RTL) $(MATH_MODELS) $(MATH_DIR)/math_ref_pkg.sv $(MATH_DIR)/$(1).sv > $$(@D)/build.log 2>&1 \
	  || { tail -n 30 $$(@D)/build.log; exit 1; }

$(MATH_BUILD)/$(1)_$(2).pass: $(MATH_BUILD)/$(1)_$(2)/V$(1)
	rm -f $$@
	$$< $$($(1)_ARGS) +seed=$(2) > $$(basename $$@).log 2>&1 || { tail -n 30 $$(basename $$@).log; exit 1; }
	@grep -h "bit-exact" $$(basename $$@).log
	@touch $$@
endef

$(eval $(call math_bench,recip_unit_tb,64))
$(foreach cycles,$(MATH_ISSUE_CYCLES),$(foreach bench,$(MATH_BENCHES),$(eval $(call math_bench,$(bench),$(cycles)))))

# Lint of the units alone, at every issue interval
lint-math:
	@for cycles in $(MATH_ISSUE_CYCLES); do \
	  for top in recip_unit gram_norm ldl_inv mmse_apply; do \
	    $(VERILATOR) --lint-only -Wall $(MATH_DIR)/lint.vlt +define+PUCCH_ISSUE_CYCLES=$$cycles \
	      --top-module $$top $(MATH_RTL) $(MATH_MODELS) || exit 1; \
	  done; \
	done
