`verilator_config
// The kit's clock gate model is a latch by design
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_R.v"
// Shared package constants that a unit alone does not use
lint_off -rule UNUSEDPARAM -file "*rtl/pucch_pkg.sv"
// Stages after the lanes pass on only the context fields that later stages read
lint_off -rule UNUSEDSIGNAL -file "*rtl/gram_norm.sv" -match "*in_ctx*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ldl_inv.sv" -match "*in_ctx*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mmse_apply.sv" -match "*in_ctx*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/deprecode_buf.sv" -match "*in_ctx*"
