# lomnica-pucch

lomnica-pucch is a joint multi-user MMSE receiver for PUCCH format 4 in a 5G
base-station SoC. Up to four users share one resource block, each spread by
its own cover code. The block builds the MMSE filter across eight antennas
for every data RE, applies it, and removes each user's transform precoding
with a 12-point IDFT. It is one flat ASAP7 hard macro, `lomnica_pucch`, with
an L-shaped outline, eight SRAM macros and a 1105.92 MHz core clock. The SoC
carries four instances, one per 100 MHz carrier, chained on a register ring.

![Placement of the recovered layout: RAMs, standard cells coloured by unit, pins by interface](runs/layout.png)

The picture shows the placement of the released layout, drawn by
`flow/placement_picture.py` (`make placement-picture`). The routed layout is
in [runs/layout_routed.png](runs/layout_routed.png).

**Status: release 1.2, commit 06c5672.** `make signoff` from a clean
checkout of that commit (run 17) rebuilt the design from the RTL and ended
both whole sign-off runs in SIGNOFF PASS with the release bars
(`--release`): the closed design and the leakage-recovery ECO on its
database, whose layout gives the hand-off views. Every own check passed.
Release 1.2 adds 1,248 spare cells to the base layers, in 52 islands of 24
on a staggered grid over both legs of the L, so that a later functional fix
can be made in metal and vias alone: every logic cell lies within 23.7 um
of an island (`make spare-report`). A metal-only ECO flow was tried on them
with a trial change of the IDFT's rounding that stays out of the release:
38 gates and two registers on 40 spares passed every check that its own
sign-off configuration ran, while the equivalence checker's own proof of
the patched netlist did not decide (run 15). The RTL (frozen since commit
341391d), the outline and the testbench are those of release 1.1 (commit
dfde78d, run 13), whose figures stand in `runs/r13_release_1_1.rst`. Later
commits change only the trial flow, the records and the documents. Nothing
is pending. What is open is listed under known weaknesses below.

## Targets and results

Figures are from the sign-off command's whole run of the closed design in
run 17 (commit 06c5672, `runs/signoff_closed.txt`) unless another run or
check is named. Run 16 built the same layout in the working checkout and
recorded the same figures. Run records are in [runs/](runs/README.rst).
Paths through the RAMs rest on their abstract, typical-only views and are
estimates.

| Target (specification) | Measured | Source | State |
|---|---|---|---|
| Core clock 1105.92 MHz (904.22 ps) at SS, 0.63 V, 100 C | setup +36.9 ps at SS, +255.0 ps at FF | run 17, slack | met |
| Hold at SS and FF | +18.1 ps at SS, +2.9 ps at FF | run 17, slack | met |
| Ring clock 100 MHz, scan shift 100 MHz | shift setup +601.8 ps, hold +2.9 ps | run 17, slack (mode shift) | met |
| Uncertainty 27 ps setup, 8 ps hold; 5% OCV | as constrained | run 17, sdc | met |
| Port budgets: RE 450 ps, channel 360 ps, output 410 ps, ring 4 ns | as constrained, port skew 14.1 ps | run 17, sdc and clocks | met |
| Modes func and shift, full scan, clock gating | 8 chains, 13,172 of 13,172 flops, 500 bits through each; the 52 spare flops stay off the chains | run 17, `make scan-shift` | met |
| Utilization 53% at RTL freeze | 53.0% of the L core from the scan netlist; 54.6% after placement, spares included | `make check-floorplan` | met |
| L outline, 3:2 box, notch 40% x 50% | die 259.20 x 172.80 um, notch 103.68 x 86.40 um | floorplan log | met |
| Die area: the outline's bounding box at most 44,789.8 um2 (locked goal) | 44,789.76 um2 (259.20 x 172.80 um) | run 17, goals (`die_area_um2`) | met |
| Pins: channel on the notch edge, RE and ring west, output south | as placed | `make check-floorplan` | met |
| Signals on M1 to M7, M8 and M9 for power | signals M2 to M7, supply pins on M9 | run 17, routing | met |
| Static IR drop within 3% per rail (2 mW and 1.2 mW per RAM) | 0.92% (6.5 mV) at 54.4 mW | run 17, ir | met (estimate, abstract RAMs) |
| SLVT at most 35% of cells | 4.8% closed, 0.5% recovered | run 17, `make vt-mix` | met |
| RVT at least 30% after recovery | 82.3% (75.5% before) | run 17, `make recover` | met |
| Setup and hold met after recovery at both corners, no new violations | setup +15.3 ps at SS, hold +17.8 ps at SS and +2.9 ps at FF; SIGNOFF PASS with the closed database frozen | run 17 (`runs/signoff_recovered.txt`) | met |
| Spare cells (release 1.2): about 2% of the placed cells, in islands on a regular grid over both legs, every logic cell within about 25 um of a complete island | 1,248 cells (2.2% of 57,193), 52 islands of 24 on a staggered 30.24 x 25.92 um grid, none in a RAM halo or the notch; largest distance 23.7 um | `make spare-report`, run 17 | met |
| Metal-only ECO flow tried before release (release 1.2) | a change of the IDFT's rounding (38 gates, 2 registers) made on 40 spares in metal and vias: every check that the trial's sign-off ran passed (26), with base layers, pins and outline frozen and setup and hold unchanged at +15.3 ps and +2.9 ps; coverage, mutants and project checks left out with their reasons; the equivalence checker's own proof of the patched netlist did not decide (a listed miss) | run 15, `make eco-metal`, `make eco-trial-signoff` | met by sign-off; own proof open |
| Hold buffers (release 1.1 aim: half of release 1.0's 7,892) | 2,383 (1,477 in release 1.1) | `make hold-report`, run 16 | met |
| Clock tree latency at SS (release 1.1 aim: about 200 ps) | mean 259.0 ps (243.1 to 280.6 ps, skew 37.5 ps) | `make tree-report`, run 16 | aim missed, see below |
| Power at the workload (TT) and clock share | 54.45 mW closed, 54.33 mW recovered; clock 3.03 mW (54.13, 54.03 and 2.85 mW in release 1.1) | run 17, power | reported |
| About 50,000 placed cells | 57,193 placed (1,248 spares, 2,383 hold buffers), 49,529 logic cells at synthesis | run 17, placement and size | above the estimate, see below |
| Throughput, PRB within 120 x `ISSUE_CYCLES` (at most 11,520) | 11,520 cycles at `ISSUE_CYCLES` 96 | run 17, bench | met |
| Bit-exact against the model | every output beat of 12 runs | run 17, bench and gatesim | met |
| Coverage 90% lines and branches | 99.9% lines, 99.7% branches | run 17, coverage | met |
| Mutants 85% of 30, 70% of 20 in control | 96.7%, 95% | run 17, mutants | met |
| DRC and LVS | No marker beyond the rules that stock blocks break, in the windows drawn: 235 of the die's 468 on the layout of release 1.2 (run 17 and six more draws); the other windows were not checked. LVS clean (metal and vias traced to the cells' pins, no devices) | run 17, drc and lvs; draws in `runs/r17_release_1_2.rst` | met in the windows drawn |
| Equivalence of the routed netlist with the RTL | Proved against the RTL by the equivalence checker with scan held off, for the closed and the recovered netlists (`make equiv-layout`). Sign-off's `equiv` proves the final netlist equal to the synthesized one; its `rtl` proves all but 917 of 40,683 compare points against the RTL and leaves those (the apply accumulators) to 20,000 random cycles | run 17, own checks; run 17, equiv and rtl | met |

The design is larger than the plan's estimate of 50,000 cells. `ISSUE_CYCLES`
is at 96, the end of its range that comes nearest (49,657 cells at
synthesis against 53,118 at 64), and the rest of the design is built once
at every interval. Registers are a quarter of the cells, and the kit's flops
have only an inverted output, so most registers also carry an inverter.

Sign-off's own `utilisation_pct` (44.3%) divides by the core's bounding box,
not by the L, so the 53% target is measured by the floorplan check.

The tree's latency misses the aim of about 200 ps. The clock enters at the
middle of the west edge, and the registers sit 5 to 7 LVT buffer levels
down, at about 40 ps a level at SS. An SLVT tree reached 219 ps in a trial
but added 0.17 mW of leakage at SS, so the tree stays LVT
(`runs/r11_tree_hold.rst`). With the spare islands the mean rose from 248.1
to 259.0 ps and the skew fell from 54.3 to 37.5 ps. The before-and-after
figures of release 1.2 are in `runs/r16_release_1_2.rst`.

## Known weaknesses

- Sign-off's `rtl` check is not a full proof: 917 of 40,683 compare points
  (the apply accumulators) rest on 20,000 random cycles. The full proof of
  the routed and recovered netlists against the RTL is the equivalence
  checker's (`make equiv-layout`, run 17), with scan held off.
- DRC was run on part of the die's 468 windows only (see the table). The
  other windows were not checked.
- Hold slack at FF is 2.9 ps, at the channel-estimate input ports. The
  closure ECO repairs hold to 5 ps on the router's extraction, which reads
  hold a few ps kinder than sign-off.
- The spare islands raised the hold buffers from 1,477 to 2,383 (input
  ports 946, scan shift 842, margin 571). The islands change the placement
  and the tree; the classes are in `runs/r16_release_1_2.rst`, and the
  cause was not traced further.
- A spare flop that a metal-only fix uses is not on a scan chain, and the
  fix's new registers are therefore not scanned.
- The patch search of the metal-only flow reuses old nets by simulation on
  biased random patterns, which missed two rare changes of the trial before
  the patterns were widened, one of them found only by sign-off's `equiv`
  check. The flow simulates the patched netlist again and runs the
  equivalence checker on it, which did not decide the trial's eight output
  registers (exit 2), so `make eco-metal` ends in a failure there (run 15).
  The trial's proof rests on sign-off's `equiv` against the trial's
  synthesized netlist and the equivalence checker's proof of that netlist
  against the trial RTL.
- The trial's patch needed 19 NAND2 near the IDFT, where the islands hold
  four each, and its farthest gate sits 52.6 um from where it belongs. The
  change met timing with no slack lost, but a larger fix there would reach
  farther; a later base should hold more NAND2 and NOR2 in the dense lower
  leg.
- In shift mode, a timing session with the kit's stock Liberty leaves the
  registers behind the clock gates untimed (the gate's `when` conditions
  with SE held at 1), and reads shift hold kinder at SS than sign-off.
  Functional mode reads within 0.4 ps of sign-off (`make handoff-timing`).

- Two mutants survive the bench: the reset value of the apply datapath's
  result-valid register (one idle pulse after a core reset) and the reset of
  the lanes' RE read address (it reaches the RAMs only while they are idle).
  No test at the ports has been found that sees either.
- `mmse_apply` lines for an output exponent below -41 are not reached by any
  vector set, nor is the reset synchronizer's test-mode branch in the bench
  (it is exercised by the scan shift simulation).
- At 0 dB SNR with four users about 5.5% of the output values clip at the
  Q1.15 output, as the interface specifies.
- The 3% drop is shared with the SoC's grid, and the RAM power figures are
  estimates for abstract RAMs.


## Building

| Command | What it does |
|---|---|
| `make test` | The CI checks: sign-off of lock, design, bench, coverage and mutants, then synthesis, floorplan and placement, the floorplan and scan check, the early sign-off on the placed DEF, and equivalence of the placed netlist with the RTL |
| `make signoff` | Every stage from RTL to GDS, the closure and recovery ECOs, the whole sign-off of both, the project's own checks and the hand-off views |
| `make bench` | The twelve testbench runs at `ISSUE_CYCLES` 96 (`make bench-issue` at 48 and 64) |
| `make model-check model-loss cases` | The reference model's self-test, its loss table and the bench vectors |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC under `build/views` (listed in `doc/integration.rst`) |
| `make handoff-timing` | The hand-off views timed in plain OpenSTA with the kit's Liberty, beside sign-off's figures |
| `make hold-report tree-report power-report` | Hold buffers by cause and stage, the clock tree by leg and gate, power by group at TT and SS |
| `make spare-report` | The spare islands of the final layout, their mix and the largest distance from a logic cell (`spare-report-test` feeds it a broken island) |
| `make eco-metal` | The trial metal-only ECO on the released layout: patch, spares, rewiring, GDS, recheck and proof; `signoff run signoff/lomnica_pucch_eco_trial.toml` judges it |

CI runs `.ci/run`, which calls `make test`. `build/` may be a link to a
cache folder; every result is rebuilt from the committed files.

The project needs the sign-off command `signoff` (only its SIGNOFF PASS
counts as signed off), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator and KLayout. The synthesis,
place-and-route, simulation and equivalence tools, their versions and which
step each one runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with `pucch_pkg.sv` holding `ISSUE_CYCLES` |
| `tb/` | The top-level testbench, its run table and the RAM and clock-gate simulation models |
| `model/` | Bit-exact model, floating-point reference, signal generator, loss report |
| `tests/` | Vector sets (`tests/cases`, generated by `model/gen_cases.py`) and unit benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | The layout flow, one Tcl script per stage, and its make rules |
| `eco/` | The leakage-recovery ECO on the closed database, and the metal-only ECO flow on the spare cells with its trial change (`make eco-metal`, `eco/trial/`) |
| `checks/` | The project's own checks: scan shift simulation and Vt mix |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, arithmetic, units, design review, integration notes |
| `runs/` | The table of runs, a record of each run that decided something, report excerpts |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
