# lomnica_pucch, low-power derivative: release 1.3's function in the L with
# the eight RAMs, with fewer registers clocked on every cycle, on base
# layers of its own. Every limit is the L's. $grade names the build folder,
# so that a trial layout can be judged with -D grade=FOLDER.
include = "signoff/lomnica_pucch.limits.toml"
design = "build/lp/source/design.json"

# About 50,000 cells and eight RAMs: every tool gets twice its usual time
patience = 2

[vars]
grade = "build/lp"

[files]
synth = "$grade/synth/lomnica_pucch.v"
def = "$grade/flow/6_final.def"
gds = "$grade/flow/6_final.gds"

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
