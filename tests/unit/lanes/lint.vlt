`verilator_config
// The kit's clock gate model is a latch by design
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_R.v"
// Shared package constants that these units do not use
lint_off -rule UNUSEDPARAM -file "*rtl/pucch_pkg.sv"
// The reorder buffer needs only the slot, index, symbol and sequence of the context
lint_off -rule UNUSEDSIGNAL -file "*rtl/deprecode_buf.sv" -match "*in_ctx*"
