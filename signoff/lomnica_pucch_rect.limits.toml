# lomnica-pucch, rectangular derivative: the specification's limits. They are
# those of the 1105.92 MHz grade in the L outline but for the outline's area.
kind = "block"
kit = "asap7"

# Planned size about 50,000 cells; the ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2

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

# Outline: a 3:2 rectangle sized for 53% utilization of its core by the same
# rule and outline basis as the L, so it is never larger than the L itself
# (259.20 x 172.80 um less the 103.68 x 86.40 um notch, 35,831.8 um2).
[[goal]]
figure = "die_area_um2"
max = 35831.8
