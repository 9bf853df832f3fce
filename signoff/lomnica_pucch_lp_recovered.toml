# lomnica_pucch, low-power derivative, after leakage recovery: an ECO on
# the derivative's closed database, frozen as for the L
include = "signoff/lomnica_pucch.limits.toml"
design = "build/lp/source/design.json"

# About 50,000 cells and eight RAMs: every tool gets twice its usual time
patience = 2

[vars]
grade = "build/lp"

[files]
synth = "$grade/synth/lomnica_pucch.v"
def = "$grade/eco/recovered.def"
gds = "$grade/eco/recovered.gds"

# The ECO changes only thresholds
[frozen]
start = "$grade/flow/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "recovery swaps LVT and SLVT cells for their RVT or LVT twins, which have the same function, footprint and pins, so every swapped cell counts in cells_resized while nothing is added, removed, moved or rerouted"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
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
# In shift mode both reset pins are timed as inputs of their own clocks,
# since test mode bypasses the synchronizers, so they cross nothing there.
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
files = ["build/lp/source/tb/ring4_tb.sv"]
plusargs = ["+verilator+seed+1", "+verilator+seed+2"]
timescale = "1ns/1ps"
defines = []
inc = []
