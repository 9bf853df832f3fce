# lomnica-pucch

lomnica-pucch is a joint multi-user MMSE receiver for PUCCH format 4 in a 5G
base-station SoC. Up to four users share one resource block, each spread by
its own cover code. The block builds the MMSE filter across eight antennas
for every data RE, applies it, and removes each user's transform precoding
with a 12-point IDFT. It is one flat ASAP7 hard macro, `lomnica_pucch`, with
an L-shaped outline, eight SRAM macros and a 1105.92 MHz core clock. The SoC
carries four instances, one per 100 MHz carrier, chained on a register ring.
The macro comes in two speed grades with the same pins and outline: the
1105.92 MHz grade of releases 1.0 to 1.3 and, from release 1.4, a
1228.8 MHz grade (`lomnica_pucch_fast`) with base layers of its own.

![Placement of the recovered layout: RAMs, standard cells coloured by unit, pins by interface](runs/layout.png)

![Placement of the 1228.8 MHz grade's recovered layout](runs/layout_fast.png)

The first picture shows the placement of release 1.2, which release 1.3 keeps
cell for cell, and the second that of the 1228.8 MHz grade (run 22), both
drawn by `flow/placement_picture.py` (`make placement-picture`, `make
fast-picture`). The routed layout of release 1.2 is in
[runs/layout_routed.png](runs/layout_routed.png).

**Status: release 1.3, commit 60ac44b (build), 2af747d (DRC seeds and cover).**
Release 1.3 is the base layers of
release 1.2 with new metal and vias. It carries the OFDM symbol number in
the symbol field of `out_tuser` and takes broadcast writes on the register
ring (`doc/interface.rst`). Both changes were made as a metal-only ECO on
the release 1.2 recovered layout: 37 gates and one flop on 38 spare cells,
11 pins of old cells rewired, no cell added, removed or moved, new routes
on M2 to M5 only, none in the 2 um edge band that the abstract keeps, and
the masks from V5 to M9 as released. The patches to
RTL and testbench are in `eco/r13/`, so the frozen RTL (commit 341391d), the
locked testbench and the release 1.2 layouts still build. `make signoff`
from a clean checkout of commit 60ac44b (run 21, empty build and HOME, 165
minutes) rebuilt both: the DEFs of release 1.2's recovered layout and of
release 1.3 came out byte for byte as in runs 17 and 20, and every sign-off
run ended in SIGNOFF PASS with the release bars: the closed design (29
passed), the recovery ECO (30) and the release 1.3 ECO (30). Every own
check passed, and the release 1.3 LEF equals release 1.2's. The DRC seeds
over the change were found while run 21 ran: its last step,
`r13-drc-cover`, ran at commit e02496c (eight seeds, one window undrawn,
failed) and again in the same build at commit 2af747d, which adds seed 525
and corrects the cover report and its make step, and changes nothing else
that the build reads; there the whole run and the nine seeds drew all 36
windows over the change, each with no marker beyond the rules that stock
blocks break, and the step passed
(`runs/r21_release_1_3.rst`). Later commits change records and documents.
Release 1.2 (commit 06c5672, run 17) added the spare cells; its figures
stand in `runs/r17_release_1_2.rst`. The trial change of release 1.2 is
retired: its files were removed after commit 2fc067e, where it still runs,
and its record is `runs/r15_metal_eco_trial.rst`. Nothing is pending. What
is open is listed under known weaknesses below.

## Targets and results

Figures of the base are from the sign-off command's whole run of the closed
design in run 17 (release 1.2, commit 06c5672, `runs/signoff_closed.txt`)
unless another run or check is named. Run 16 built the same layout in the
working checkout and recorded the same figures. The rows marked release 1.3
are from run 20 (commit c26ba2b), the whole sign-off runs of the
metal-only ECO with `--record` and with `--release` (`runs/signoff_r13.txt`),
which the clean rebuild of run 21 repeated on the same layout. Run records are in [runs/](runs/README.rst).
Paths through the RAMs rest on their abstract, typical-only views and are
estimates.

| Target (specification) | Measured | Source | State |
|---|---|---|---|
| Core clock 1105.92 MHz (904.22 ps) at SS, 0.63 V, 100 C | setup +36.9 ps at SS, +255.0 ps at FF | run 17, slack | met |
| Hold at SS and FF | +18.1 ps at SS, +2.9 ps at FF | run 17, slack | met |
| Ring clock 100 MHz, scan shift 100 MHz | shift setup +601.8 ps, hold +2.9 ps | run 17, slack (mode shift) | met |
| Uncertainty 27 ps setup, 8 ps hold; 5% OCV | as constrained | run 17, sdc | met |
| Port budgets: RE 450 ps, channel 360 ps, output 410 ps, ring 4 ns | as constrained, port skew 14.1 ps | run 17, sdc and clocks | met |
| Modes func and shift, full scan, clock gating | 8 chains, 13,172 of 13,172 flops, 500 bits through each; the 52 spare flops stay off the chains until a fix takes one | run 17, `make scan-shift` | met |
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
| Release 1.3: symbol number on the output, broadcast ring writes, in metal and vias on the release 1.2 base | SIGNOFF PASS of `signoff/lomnica_pucch_r13.toml` with 29 checks (bench and gatesim with the patched testbench, coverage 99.9% lines and 99.7% branches, mutants 96.7% and 95%, equiv and rtl against the changed netlist and RTL, frozen, timing in both modes, DRC, LVS, IR, goals, record), and with 30 under the release bars | run 20, `runs/r20_release_1_3.rst` | met |
| Release 1.3: cells added, removed and moved 0; masks above M5 held | 0, 0 and 0 (75 nets rerouted); V5 to M9 unchanged by sign-off's frozen check and by `make mask-compare`; the changed masks are V1 to M5 | run 20, frozen; `make mask-compare` | met |
| Release 1.3: setup and hold at SS and FF in both modes | func setup +15.1 ps SS, +238.7 ps FF; hold +17.8 ps SS, +2.9 ps FF; shift setup +330.3 ps SS (+601.8 ps in release 1.2); worst path through a new net +142.3 ps at SS | run 20, slack; `runs/r20_release_1_3.rst` | met |
| Release 1.3: full scan, the taken spare flop on its clock's chain | the broadcast register on a spare flop moved to `ring_clk` and stitched into chain 7 (263 flops, odd); 500 bits through each chain | run 20, `make scan-shift` on the patched netlist | met |
| Release 1.3: hand-off views rebuilt, LEF unchanged against release 1.2, views timed in OpenSTA | GDS, netlist, Liberty per corner, SPEF and SDC rebuilt; functional timing within 0.1 ps of sign-off; the LEF equals release 1.2's, its header comment aside: no spare is taken from an island within 3 um of the die's edges, and the touched nets are routed with the 2 um edge band blocked | run 20, `make views-r13` | met |
| Release 1.3: own proof of the patched netlist against the changed RTL | EQUIVALENT (`make equiv-eco`, scan_en held low) | run 20, `make eco-metal` | met |
| Release 1.3: DRC on every window that the change's wires touch | all 36 windows that the change touches are drawn by the whole run and nine seeds (`eco/r13/drc_seeds.txt`), chosen from 479 seed draws that were read; none has a marker beyond the rules that stock blocks break; `make r13-drc-cover` passes | run 21, `runs/r21_drc_windows.txt` | met |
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
- The patch search of the metal-only flow finds changed registers and
  reuses old nets by simulation on biased random patterns. At 4,096
  patterns it missed 19 of the 32 noise-floor registers of release 1.3,
  which sign-off's `equiv` and the equivalence checker found; it now draws
  65,536. The proofs, not the search, decide the change.
- Release 1.3's farthest patch gate sits 41.4 um from the centre of its
  pins (reach 25 um), after OAI21 ran short near the ring stop. Eight of
  the 52 islands are now incomplete, and the largest distance from a logic
  cell to a complete island grew from 23.7 to 62.4 um near them (`make
  spare-report`). Shift-mode setup on `ring_node_id` to `u_ring.o_data[31]`
  fell from +601.8 to +330.3 ps, since the patched cone's gates stand far
  from it.
- Ten islands (16, 30 to 34, 39, 45, 46 and 51) have a cell within 3 um of
  the die's edges, and the metal-only flow takes none of their 240 spares,
  because the abstract keeps every drawn shape of the 2 um edge band and
  new wires there would change the LEF. A later base should keep islands
  out of the band.
- Sign-off's DRC draws a fifth of the die's windows on each run, and some
  windows are seldom drawn: window 18,2 over release 1.3's change was first
  reached by seed 525, after 478 other draws had been read. The seeds were
  found by reading each run's window clips and stopping runs that reached
  nothing new (`runs/r20_release_1_3.rst`); a later change may need as many.
- The masks from V5 up are held, but M5 is not: holding it as well leaves
  one rewired pin without access inside the fixed metal.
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
| `make r13` | Release 1.3: the patched copy (`make r13-source`), its synthesis, the metal-only ECO on the release 1.2 layout, the recheck, the equivalence proof, the spare report and the mask comparison |
| `make signoff-r13 own-checks-r13 views-r13` | Release 1.3's whole sign-off run, its scan shift, masks and DRC windows, and its views timed beside sign-off; `make signoff` runs all of these after release 1.2 |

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
| `eco/` | The leakage-recovery ECO on the closed database, the metal-only ECO flow on the spare cells, and release 1.3's patches (`eco/r13/`) |
| `checks/` | The project's own checks: scan shift simulation and Vt mix |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, arithmetic, units, design review, integration notes |
| `runs/` | The table of runs, a record of each run that decided something, report excerpts |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
