# lomnica-pucch, wide-RAM derivative: the specification's limits. They are
# those of the 1105.92 MHz grade in the L outline but for the RAMs: the
# channel-estimate buffer in two 256x256 macros and the reorder buffer in one
# 256x128 macro, with the RE buffer's two 256x128 macros as before.
kind = "block"
kit = "asap7"

# Planned size about 50,000 cells; the ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW for each 256x128 macro, as in the L. A 256x256 macro reads and writes
# the bits of two 256x128 macros in one access, so it is estimated at twice
# that; both figures are estimates, since the RAMs are abstract.
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_256x256 = 4.0

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input.
max_delay_ns = 0.9

# Core clock: 1105.92 MHz in functional mode, 100 MHz in scan shift.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# RE stream from the fronthaul block across the die.
[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Channel estimates from the adjacent estimator.
[[timing.port]]
name = "ce_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Output stream to the UCI decoder.
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# Register ring.
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift at 100 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every other port in functional mode, and the driver and load of all ports.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one PRB of 120 data REs every 120 x ISSUE_CYCLES cycles, with ISSUE_CYCLES at most 96.
[[goal]]
figure = "bench_prb_cycles"
max = 11520

# Outline fixed at RTL freeze: the L's 259.20 x 172.80 um bounding box, sized
# for 53% utilization of the L core. It never grows.
[[goal]]
figure = "die_area_um2"
max = 44789.8
