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

**Status: release 1.1, commit dfde78d.** `make signoff` from a clean
checkout of that commit (run 13) rebuilt the design from the RTL and ended
both whole sign-off runs in SIGNOFF PASS with the release bars
(`--release`): the closed design and the leakage-recovery ECO on its
database, whose layout gives the hand-off views. Every own check passed.
Release 1.1 rebuilt the clock tree and the hold repair from their causes:
7,892 hold buffers became 1,477, the tree's 993 cells became 704 and its
mean latency at SS fell from 280 to 248 ps, with the RTL (frozen since
commit 341391d), the placement, the outline and the testbench unchanged.
Release 1.0 (commit 49c1570, run 9) is the layout that runs 6 to 9 signed
off. Nothing is pending. What is open is listed under known weaknesses
below.

## Targets and results

Figures are from the sign-off command's whole run of the closed design in
run 13 (commit dfde78d, `runs/signoff_closed.txt`) unless another run or
check is named. Run 12 built the same layout in the working checkout and
recorded the same figures.
Run records are in [runs/](runs/README.rst). Paths through the RAMs rest on
their abstract, typical-only views and are estimates.

| Target (specification) | Measured | Source | State |
|---|---|---|---|
| Core clock 1105.92 MHz (904.22 ps) at SS, 0.63 V, 100 C | setup +33.7 ps at SS, +257.8 ps at FF | run 13, slack | met |
| Hold at SS and FF | +7.5 ps at SS, +2.1 ps at FF | run 13, slack | met |
| Ring clock 100 MHz, scan shift 100 MHz | shift setup +624.3 ps, hold +2.1 ps | run 13, slack (mode shift) | met |
| Uncertainty 27 ps setup, 8 ps hold; 5% OCV | as constrained | run 13, sdc | met |
| Port budgets: RE 450 ps, channel 360 ps, output 410 ps, ring 4 ns | as constrained, port skew 26.7 ps | run 13, sdc and clocks | met |
| Modes func and shift, full scan, clock gating | 8 chains, 13,172 of 13,172 flops, 500 bits through each | run 13, `make scan-shift` | met |
| Utilization 53% at RTL freeze | 53.0% of the L core from the scan netlist; 54.2% after placement | `make check-floorplan` | met |
| L outline, 3:2 box, notch 40% x 50% | die 259.20 x 172.80 um, notch 103.68 x 86.40 um | floorplan log | met |
| Die area: the outline's bounding box at most 44,789.8 um2 (locked goal) | 44,789.76 um2 (259.20 x 172.80 um) | run 13, goals (`die_area_um2`) | met |
| Pins: channel on the notch edge, RE and ring west, output south | as placed | `make check-floorplan` | met |
| Signals on M1 to M7, M8 and M9 for power | signals M2 to M7, supply pins on M9 | run 13, routing | met |
| Static IR drop within 3% per rail (2 mW and 1.2 mW per RAM) | 1.37% (9.6 mV) at 54.1 mW | run 13, ir | met (estimate, abstract RAMs) |
| SLVT at most 35% of cells | 4.8% closed, 0.9% recovered | run 13, `make vt-mix` | met |
| RVT at least 30% after recovery | 83.1% (75.1% before) | run 13, `make recover` | met |
| Setup and hold met after recovery at both corners, no new violations | setup +15.7 ps at SS, hold +7.5 ps at SS and +2.1 ps at FF; SIGNOFF PASS with the closed database frozen | run 13 (`runs/signoff_recovered.txt`) | met |
| Hold buffers (release 1.1 aim: half of release 1.0's 7,892) | 1,477 | run 13, DEF count | met |
| Clock tree latency at SS (release 1.1 aim: about 200 ps) | mean 248.1 ps (233.5 to 287.9 ps, skew 54.3 ps), from 279.7 ps | `make tree-report`, run 12 | aim missed, see below |
| Power at the workload (TT) and clock share | 54.13 mW closed, 54.03 mW recovered; clock tree 2.85 mW (from 54.40, 54.30 and 2.95 mW) | run 13, power | reported |
| About 50,000 placed cells | 55,230 placed (1,477 of them hold buffers), 49,529 logic cells at synthesis | run 13, placement and size | above the estimate, see below |
| Throughput, PRB within 120 x `ISSUE_CYCLES` (at most 11,520) | 11,520 cycles at `ISSUE_CYCLES` 96 | run 13, bench | met |
| Bit-exact against the model | every output beat of 12 runs | run 13, bench and gatesim | met |
| Coverage 90% lines and branches | 99.9% lines, 99.7% branches | run 13, coverage | met |
| Mutants 85% of 30, 70% of 20 in control | 96.7%, 95% | run 13, mutants | met |
| DRC and LVS | No marker beyond the rules that stock blocks break, in the windows drawn: 199 of the die's 468 on the layout of release 1.1, 229 on that of release 1.0; the other windows were not checked. LVS clean (metal and vias traced to the cells' pins, no devices) | run 13, drc and lvs; draws in `runs/r13_release_1_1.rst` and `runs/r9_release.rst` | met in the windows drawn |
| Equivalence of the routed netlist with the RTL | Proved against the RTL by the equivalence checker with scan held off, for the closed and the recovered netlists (`make equiv-layout`). Sign-off's `equiv` proves the final netlist equal to the synthesized one; its `rtl` proves all but 917 of 40,683 compare points against the RTL and leaves those (the apply accumulators) to 20,000 random cycles | run 13, own checks; run 13, equiv and rtl | met |

The design is larger than the plan's estimate of 50,000 cells. `ISSUE_CYCLES`
is at 96, the end of its range that comes nearest (49,657 cells at
synthesis against 53,118 at 64), and the rest of the design is built once
at every interval. Registers are a quarter of the cells, and the kit's flops
have only an inverted output, so most registers also carry an inverter.

Sign-off's own `utilisation_pct` (43.7%) divides by the core's bounding box,
not by the L, so the 53% target is measured by the floorplan check.

The tree's latency misses the aim of about 200 ps. The clock enters at the
middle of the west edge, and the registers sit 5 to 7 LVT buffer levels
down, at about 40 ps a level at SS. An SLVT tree reached 219 ps in a trial
but added 0.17 mW of leakage at SS, so release 1.1 keeps the LVT tree
(`runs/r11_tree_hold.rst`). The before-and-after figures of release 1.1
are in `runs/r12_release_1_1.rst`.

## Known weaknesses

- Sign-off's `rtl` check is not a full proof: 917 of 40,683 compare points
  (the apply accumulators) rest on 20,000 random cycles. The full proof of
  the routed and recovered netlists against the RTL is the equivalence
  checker's (`make equiv-layout`, run 13), with scan held off.
- DRC was run on part of the die's 468 windows only (see the table). The
  other windows were not checked.
- Hold slack at FF is 2.1 ps, at the channel-estimate input ports. The
  closure ECO repairs hold to 5 ps on its own session, which read hold
  2.9 ps kinder than sign-off on this layout (`runs/r11_tree_hold.rst`).
- The closure ECO times the router's own extraction, not OpenROAD's as its
  script's comment said at the release commit: a make rule meant to write
  OpenROAD's extraction was shadowed by the finish stage's file. The rule
  and the comment were corrected after run 13, and the corrected flow
  rebuilt the release 1.1 layout byte for byte from its placement.
- 700 hold buffers still serve the channel and RE input ports, whose
  capture registers are clocked about 10 ps after the register mean at FF
  against a 0 ps input minimum. Asking the tree builder for earlier
  capture clocks halved them in a trial but delayed the rest of the tree.
- In shift mode, a timing session with the kit's stock Liberty leaves the
  registers behind the clock gates untimed (the gate's `when` conditions
  with SE held at 1), and reads shift hold kinder at SS than sign-off
  (17.3 ps on release 1.1). Functional mode reads within 0.4 ps of sign-off
  (`runs/r12_release_1_1.rst`).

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
| `eco/` | The leakage-recovery ECO on the closed database, and the search for a functional patch on spare cells (`make eco-patch PATCH_OLD=... PATCH_NEW=...`) |
| `checks/` | The project's own checks: scan shift simulation and Vt mix |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, arithmetic, units, design review, integration notes |
| `runs/` | The table of runs, a record of each run that decided something, report excerpts |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
