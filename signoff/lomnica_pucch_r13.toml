# Release 1.3: the changed RTL as a metal-only ECO on the base layers of release 1.2
include = "signoff/lomnica_pucch.limits.toml"
design = "build/r13/source/design.json"

# About 50,000 cells and eight RAMs: every tool gets twice its usual time
patience = 2

[files]
synth = "build/r13/synth/lomnica_pucch.v"
def = "build/r13/layout/eco.def"
gds = "build/r13/layout/eco.gds"

# Metal and vias only, and no new route above M5
[frozen]
start = "build/eco/recovered.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "the change rewires spare cells that the base layers already hold, so cells, places, fill and pins stay, and its new routes use M2 to M5, so the masks from V5 up stay as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan flops and chains are put in by the layout flow after floorplanning
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop reset synchronizer on its own clock"

# Settings and status copies between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.settings_request", "u_cfg_sync.settings_ack", "u_cfg_sync.status_request", "u_cfg_sync.status_ack"]
reason = "four-phase request and acknowledge of each copy, every one into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.settings_bus", "u_cfg_sync.status_bus"]
reason = "held buses, taken only while the synchronized request is high and the receiver's acknowledge is still low"

# Ring address strap
[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "strap tied at the SoC level that never changes while the ring runs"

[power]
workload = "test=workload"

# Four ring stops with their settings crossings, for what one instance can't show
[[extra_bench]]
top = "ring4_tb"
files = ["build/r13/source/tb/ring4_tb.sv"]
plusargs = ["+verilator+seed+1", "+verilator+seed+2"]
timescale = "1ns/1ps"
defines = []
inc = []
