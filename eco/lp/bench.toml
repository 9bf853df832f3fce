# Release 1.3 testbench on the low-power derivative
include = "signoff/lomnica_pucch.limits.toml"
name = "lomnica_pucch_lp_bench"
design = "build/lp/source/design.json"
patience = 2

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first placement"

# Four ring stops with their settings crossings, for what one instance can't show
[[extra_bench]]
top = "ring4_tb"
files = ["build/lp/source/tb/ring4_tb.sv"]
plusargs = ["+verilator+seed+1", "+verilator+seed+2"]
timescale = "1ns/1ps"
defines = []
inc = []
