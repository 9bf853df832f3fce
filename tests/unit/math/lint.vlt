`verilator_config
// The kit's clock gate model is a latch by design
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_R.v"
// Shared package constants that these units do not use
lint_off -rule UNUSEDPARAM -file "*rtl/pucch_pkg.sv"
// The loading in the context is used by the lanes alone and is not carried past them
lint_off -rule UNUSEDSIGNAL -file "*rtl/gram_norm.sv" -match "*ctx'[32:1]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ldl_inv.sv" -match "*ctx'[32:1]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mmse_apply.sv" -match "*ctx'[32:1]*"
// The apply takes no fixed-shift result from its datapaths
lint_off -rule PINCONNECTEMPTY -file "*rtl/mmse_apply.sv" -match "*out_plain*"
