# lomnica-pucch releases: results, cost and gain, weaknesses

This page keeps what the README leaves out: the pictures of each
configuration's layout, the detailed results and the cost and gain of
each grade and derivative against the release it comes from, the history
of the releases, and the weaknesses that each release left open. Every
figure names the run that made it, and `runs/README.rst` lists the runs
with their commits. Paths are relative to the repository root.

## Layouts

![Placement of the recovered layout: RAMs, standard cells coloured by unit, pins by interface](../runs/layout.png)

![Placement of the 1228.8 MHz grade's recovered layout](../runs/layout_fast.png)

![Placement of the rectangular derivative's recovered layout](../runs/layout_rect.png)

![Placement of the wide-RAM derivative's recovered layout](../runs/layout_wide.png)

![Placement of the low-power derivative's recovered layout](../runs/layout_lp.png)

The first picture shows the placement of release 1.2, which release 1.3 keeps
cell for cell, the second that of the 1228.8 MHz grade, the third that of
the rectangular derivative, the fourth that of the wide-RAM derivative and
the fifth that of the low-power derivative, all drawn from the layouts of
run 37 (after the pivot clamp's change) by `flow/placement_picture.py`
(`make placement-picture`, `make fast-picture`, `make rect-picture`, `make
wide-picture`, `make lp-picture`).
The routed layout of release 1.2 is in
[runs/layout_routed.png](../runs/layout_routed.png).

## Release history

### The pivot clamp in every release (run 37)

The LDL^H factorization of every configuration now clamps its pivots at
2^-10 of the normalized scale, not 2^-14 (commit 211cd75). With two nearly
dependent users and no loading, which the interface allows and the noise
floor's reset value gives, the old clamp raised a pivot that was rounding
error and divided rounding error by it, so the other users' estimates came
out at full scale. The model check and an RTL test at the ports of nearly
dependent users fail on the old clamp (`make model-check`, `make
test-dependent`), and every configuration's own checks run the RTL test on
its own RTL. The change is in the shared RTL, so all six layouts were made
again and all eleven levels signed off with the release bars in run 37
(`runs/r37_pivot_clamp.rst`), in the working build. Run 40, `make
signoff` of commit c6e3b8c in a fresh clone with an empty build and home,
rebuilt all eleven levels in 175 minutes with every step passing, and its
layouts and sign-off figures equal run 37's (`runs/r40_clean_rebuild.rst`).
The outline basis is now a figure kept in the flow, the frozen RTL's,
since the mended RTL synthesizes 30.8 um2 larger and would have moved
every outline by a step. Release 1.3 is the metal-only ECO on the
new recovered layout of release 1.2, and its DRC draws five seeds chosen
for its new change. The low-power derivative's standard cells draw
12.506 mW at the workload against release 1.3's 15.024 mW, 16.8% below
(`runs/r37_lp_power.txt`). The release entries below give the figures of
the runs that they name, before the change; the tables of targets and
results are from run 37.

### Release 1.7 (commit 46ad6ec, run 36)

Release 1.7 adds the low-power derivative of release 1.3: the same function
cycle for cycle at the ports, the same testbench, outline, pins and eight
RAMs, with thirteen more clock gates that stop 1,570 registers that
release 1.3 clocks on every cycle (the RAM wrappers' read registers and
the ingests' beat registers), closed at 904.22 ps on base layers of its
own in two levels, `lomnica_pucch_lp` and `lomnica_pucch_lp_recovered`.
The plan came from a breakdown of release 1.3's power at the workload
(run 33, `runs/r33_lp_trial.rst`), and both levels were signed off and
recorded in the working build (run 34, `runs/r34_release_1_7.rst`). The
standard cells draw 12.469 mW at the workload on the recovered layout
against release 1.3's 15.050 mW, 17.1% below. CI passed on commit 006c09b
in 1,226 s with the derivative in it. `make signoff` from a clean checkout
of commit 46ad6ec (run 36, empty build and HOME, 340 minutes, six
layouts) rebuilt and signed off all eleven configurations with the release
bars, with every own check of each: every run ended in SIGNOFF PASS (29,
30, 30, 29, 30, 29, 30, 29, 30, 29 and 30 passed), each with its record
within bounds, every layout came out byte for byte as in the runs that
made its figures (the derivative's as in run 34), and the last line was
`make signoff: every step passed` (`runs/r36_release_1_7.rst`). The run
took 100 minutes more than the four hours aimed at: eleven whole runs one
at a time need about 4.2 hours alone, and release 1.3's DRC draws beside
them slowed four of them to 29 and 30 minutes, and the own checks, run one
at a time, ended 39 minutes after the last whole run.

### Release 1.6 (commit 11c55ae, run 32)

Release 1.6 adds the
wide-RAM derivative of release 1.3: the same RTL but for the RAM change,
the same testbench, outline and pins, with five RAM macros in place of
eight, closed at 904.22 ps on base layers of its own, in two levels, the
closed design (`lomnica_pucch_wide`) and its leakage-recovery ECO
(`lomnica_pucch_wide_recovered`). `make signoff` from a clean checkout of
commit 11c55ae (run 32, empty build and HOME, 238 minutes, four layouts)
rebuilt and signed off all nine configurations with the release bars: the
1105.92 MHz closed and recovered designs of release 1.2, the metal-only ECO
of release 1.3, both levels of the 1228.8 MHz grade of release 1.4, both
levels of the rectangular derivative of release 1.5 and both levels of the
wide-RAM derivative, with every own check of each. Every run ended in
SIGNOFF PASS (29, 30, 30, 29, 30, 29, 30, 29 and 30 passed), each with its
record within bounds, the layouts of releases 1.2 to 1.5 came out byte for
byte as released and the derivative's as in run 31, and the last line was
`make signoff: every step passed` (`runs/r32_release_1_6.rst`). The run
took 28 minutes more than the three and a half hours aimed at. The
derivative's figures were first made and recorded in the working build
(run 31, `runs/r31_release_1_6.rst`): setup +26.9 and +15.4 ps at SS, hold
+0.9 ps at FF, 44.2 mW at the workload and 0.667 mW of leakage at TT after
recovery, against release 1.3's 54.3 and 1.053 mW, gains that rest on the
kit's abstract RAM views. Its LEF has release 1.2's outline and all 810
pins. Later commits change records, documents and the pictures' titles
only. CI (`.ci/run`, fresh clone, empty home) passed on commit 11c55ae in
935 s, with the derivative's synthesis, placement, floorplan check and
test and early sign-off in it. Nothing is pending. What is open, first of
all the derivative's hold margin of +0.9 ps at FF, is listed under known
weaknesses below.

Release 1.5 (commit 14f80f7, run 27) is the rectangular derivative of
release 1.3, closed at 904.22 ps in a 3:2 rectangle of 231.66 x 154.44 um
(35,777.6 um2) on base layers of its own. `make signoff` from a clean
checkout of that commit rebuilt and signed off all seven configurations of
releases 1.2 to 1.5 in 154 minutes (`runs/r27_release_1_5.rst`), and CI
passed on it in 602 s. Run 28 drew the derivative's DRC in eight more
seeds.

Release 1.4 (commit 4b69cdf, run 23) is the 1228.8 MHz grade of release
1.3, closed at 813.80 ps in the L on base layers of its own
(`runs/r23_release_1_4.rst`).

Release 1.3 (commit 60ac44b, run 21) is the base layers of release 1.2 with
new metal and vias. It carries the OFDM symbol number in the symbol field
of `out_tuser` and takes broadcast writes on the register ring
(`doc/interface.rst`). Both changes were made as a metal-only ECO on the
release 1.2 recovered layout: 37 gates and one flop on 38 spare cells, 11
pins of old cells rewired, no cell added, removed or moved, new routes on
M2 to M5 only, none in the 2 um edge band that the abstract keeps, and the
masks from V5 to M9 as released. The patches to RTL and testbench are in
`eco/r13/`, so the frozen RTL (commit 341391d), the locked testbench and the
release 1.2 layouts still build (`runs/r21_release_1_3.rst`). Release 1.2
(commit 06c5672, run 17) added the spare cells; its figures stand in
`runs/r17_release_1_2.rst`. The trial change of release 1.2 is retired: its
files were removed after commit 2fc067e, where it still runs, and its record
is `runs/r15_metal_eco_trial.rst`.

## Targets and results

Every figure of this section is from run 37 (flow of commit 4692ba6, the
working build), on the layouts whose DEFs runs 38 and 40 made again byte
for byte, unless another run is named; run 40's sign-off repeated every
figure of run 37's. Sign-off's figures are from each level's whole run
with `--release`; the own checks' from the same run's own checks and
views (`make vt-mix`, `make scan-shift`, `make spare-report`, `make
equiv-layout`, `make handoff-timing`); and the cause reports (`make
hold-report`, `make tree-report`, `make power-report`, `make group-slack`,
`make pin-edge-congestion`) were run on those layouts afterwards (run 39).
Run records are in [runs/](../runs/README.rst). Paths through the RAMs rest
on their abstract, typical-only views and are estimates.

### The L's grades and the derivatives

Where a cell holds two figures, they are the closed level's and the
recovered level's; for the 1105.92 MHz grade the second is release 1.3's
(the metal-only ECO on release 1.2's recovered layout).

| Target (specification) | 1105.92 MHz grade | 1228.8 MHz grade | Rectangular derivative | Wide-RAM derivative | Low-power derivative | Source | State |
|---|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 904.22 ps: setup +31.1 / +13.8 ps (release 1.2 recovered +15.3) | 813.80 ps: setup +22.2 / +15.5 ps | 904.22 ps: setup +32.5 / +15.4 ps | 904.22 ps: setup +30.1 / +15.2 ps | 904.22 ps: setup +15.4 / +14.5 ps | slack, func SS | met, all five |
| Setup at FF | +230.6 / +226.8 ps | +180.0 / +173.7 ps | +256.7 / +223.8 ps | +235.9 / +236.4 ps | +213.7 / +213.8 ps | slack, func FF | met, all five |
| Hold at SS and FF | +18.3 and +3.4 ps, every level | +18.9 / +21.4 and +3.7 ps | +16.1 / +18.8 and +4.2 / +4.5 ps | +18.3 and +4.4 ps, both levels | +17.1 / +26.5 and +8.7 ps | slack, func | met, all five |
| Scan shift and ring at 100 MHz | shift setup +610.8 / +312.1 ps, hold as func | shift setup +525.8 / +483.7 ps, hold as func | shift setup +628.5 / +586.9 ps, hold as func | shift setup +632.8 / +611.0 ps, hold as func | shift setup +533.2 ps, both levels, hold as func | slack, shift | met, all five |
| Crossing and asynchronous-input bound | 0.9 ns | 0.8 ns | 0.9 ns | 0.9 ns | 0.9 ns | sdc, constrained | met, all five |
| Port budgets RE 450, channel 360, output 410 ps, ring 4 ns | as constrained, port skew 18.7 ps | as constrained, port skew 17.3 ps | as constrained, port skew 11.6 ps | as constrained, port skew 12.6 ps | as constrained, port skew 31.8 ps | sdc, clocks | met, all five |
| Uncertainty 27 / 8 ps, 5% OCV, setup at SS, hold at SS and FF | as constrained | as constrained | as constrained | as constrained | as constrained | sdc, corners | met, all five |
| Full scan, clock gating | 8 chains, 500 bits through each; 13,172 flops, 13,173 in release 1.3 with chain 7 of 263 | 8 chains of 13,173 flops, 500 bits through each, chain 7 of 263 | the same | the same | 8 chains of 13,181 flops, 500 bits through each, chain 7 of 263 | `make scan-shift` | met, all five |
| SLVT at most 35% of cells | 5.5% / 0.8% | 5.4% / 1.5% | 4.6% / 1.4% | 2.0% / 0.4% | 4.7% / 0.8% | `make vt-mix` | met, all five |
| RVT at least 30% after recovery | 84.9% | 78.8% | 83.7% | 83.3% | 84.4% | `make vt-mix` | met, all five |
| Recovery with no new violations, closed database frozen | SIGNOFF PASS, 5,890 cells resized, nothing added, moved or rerouted | SIGNOFF PASS, 5,489 cells resized, the same | SIGNOFF PASS, 5,879 cells resized, the same | SIGNOFF PASS, 5,239 cells resized, the same | SIGNOFF PASS, 6,018 cells resized, the same | frozen, goals | met, all five |
| Static IR drop within 3% per rail | 0.91% (6.4 mV) at 54.3 mW | 1.35% (9.45 mV) at 60.7 mW, RAMs at 2.23 and 1.34 mW | 0.82% (5.75 mV) at 54.3 mW | 0.65% (4.55 mV) at 44.4 mW, RAMs at 2 and 4 mW | 0.85% (5.96 mV) at 51.8 mW | ir | met, all five (estimate, abstract RAMs) |
| Signals on M1 to M7, supply on M8 and M9 | signals M2 to M7, supply pins on M9 | the same | the same | the same | the same | routing | met, all five |
| Outline: the L at most 44,789.8 um2 (its box), the rectangle at most 35,831.8 um2 | 259.20 x 172.80 um, 44,789.76 um2 | the same | 3:2 rectangle at most 35,831.8 um2 (locked): 231.66 x 154.44 um, 35,777.6 um2 | the L: 259.20 x 172.80 um, 44,789.76 um2 | the same | goals | met, all five |
| Same pins in every configuration | -- | LEF outline and all 810 pins equal to release 1.2's; obstructions differ on M1 to M7 | all 810 pins of release 1.2 with the same name, layer and shape; `ce_*` east in its upper half, `out_*` south, the rest west in the L's order | LEF outline and all 810 pins equal to release 1.2's, supply pins included; obstructions differ on M1 to M7 | LEF outline and all 810 pins equal to release 1.2's; obstructions differ on M1 to M7 | views' LEF comparisons (`make views-fast` and the others) | met, all four |
| Spare islands, no spare within 3 um of the die's edges | 1,248 in 52 islands, reach 25 um (23.7 um); 10 islands in the edge band | 1,608 in 67 islands, reach 22.5 um (20.9 um); none in the band | 1,200 in 50 islands, reach 25 um (24.0 um); none in the band | 1,176 in 49 islands, reach 25 um (22.0 um); none in the band | 1,224 in 51 islands, reach 25 um (22.9 um); none in the band | `make spare-report` | met; the base's edge band is a known weakness |
| Throughput, a PRB in at most 11,520 cycles | 11,520 at `ISSUE_CYCLES` 96 | 11,520 | 11,520 | 11,520 | 11,520 | bench | met, all five |
| Bit-exact, coverage, mutants | every beat of 12 runs; 99.9% lines, 99.7% branches; 96.7% and 95% | release 1.3's RTL and bench, the same results | the same | release 1.3's bench on the derivative's RTL, the same results | release 1.3's bench on the derivative's RTL, the same results | bench, coverage, mutants | met, all five |
| Equivalence of the routed netlists with the RTL | proved, closed and recovered (release 1.2), and the ECO netlist (release 1.3) | proved against release 1.3's RTL, closed and recovered | the same | proved against the derivative's RTL, closed and recovered | the same | `make equiv-layout` | met, all five |
| DRC and LVS | no marker beyond the stock rules in the windows drawn: 94 of 468 in each whole run; over release 1.3's change all 30 windows, 222 of 468 with the five seeds (`runs/r37_drc_windows.txt`); LVS clean | no marker beyond the stock rules in the 94 windows of 468 that each whole run drew; LVS clean | the same in 77 of 384 windows; LVS clean | the same in 94 of 468 windows; LVS clean | the same in 94 of 468 windows; LVS clean | drc, lvs | met in the windows drawn |
| Hand-off views timed beside sign-off | functional timing within 0.4 ps (release 1.3 within 0.1 ps); shift hold at SS reads about 10 ps kinder | within 0.4 ps; shift hold reads kinder, as for the base | within 0.3 ps; shift hold reads kinder | within 0.3 ps, but hold at SS reads 1.8 ps kinder; shift hold reads kinder | within 0.3 ps, but hold at SS reads 1.1 ps tighter; shift hold reads kinder | `make handoff-timing` | met, all five |
| RAM macros (release 1.6: the channel-estimate banks and the reorder buffer in wide macros) | eight (six 256x128, two 256x64) | eight | eight | five (three 256x128, two 256x256), 9,799.4 um2 against 9,831.4 um2 | eight | placement | met |

### Cost of the 1228.8 MHz grade

Against release 1.3, whose base layers are release 1.2's. Tree and hold
figures are from `make tree-report` and `make hold-report` on the closed
layouts (release 1.2's for release 1.3), power, leakage at TT and drop from
sign-off at the workload (TT), and the cells' own leakage at SS from `make
power-report` on the hand-off views of the recovered layouts.

| Figure | Release 1.3 | 1228.8 MHz grade |
|---|---|---|
| Standard-cell area | 9,367.9 um2 | 9,518.6 um2 (+1.6%) |
| Placed cells, of them spares | 56,748, 1,248 | 58,757, 1,608 |
| Cells at synthesis | 49,647 | 51,530 |
| Vt mix closed (RVT, LVT, SLVT) | 77.3%, 17.2%, 5.5% | 72.1%, 22.5%, 5.4% |
| Vt mix recovered | 84.9%, 14.3%, 0.8% | 78.8%, 19.7%, 1.5% |
| Hold buffers: all (margin, ports, RAM inputs, scan shift, far leaves) | 1,994 (483, 980, 20, 497, 14) | 1,715 (441, 784, 126, 364, 0) |
| Tree latency at SS, min / mean / max, skew | 239.7 / 257.5 / 282.7 ps, 43.1 ps | 235.3 / 252.6 / 267.3 ps, 32.0 ps |
| Tree latency at FF, mean, skew | 162.4 ps, 32.0 ps | 159.9 ps, 30.5 ps |
| Power at the workload (TT), recovered | 54.31 mW | 60.66 mW (+11.7%) |
| Clock power (TT) | 2.95 mW | 3.38 mW |
| Static IR drop | 0.91% (6.4 mV) | 1.35% (9.45 mV) |
| Leakage after recovery, TT (RAMs included) | 1.053 mW | 1.060 mW |
| Cells' own leakage after recovery, SS | 0.213 mW | 0.263 mW (+24%) |

### Cost and gain of the rectangular derivative

Against release 1.3, whose function it has. Slack by path group is from
`make group-slack` on the hand-off views of both recovered layouts
(`runs/r39_group_slack.txt`), and the other figures from the sources named
for the grade above.

| Figure | Release 1.3 (L) | Rectangular derivative |
|---|---|---|
| Die area | 35,831.8 um2 (the L; its box 44,789.8 um2) | 35,777.6 um2 (-0.2%) |
| Routed wire length | 410,734 um | 416,302 um (+1.4%) |
| Placed wire (HPWL), the same netlist in both outlines (run 24, before the pivot clamp's change) | 352,090 um | 342,350 um (-2.8%) |
| Setup at SS by group: lanes, apply, LDL^H, normalizer, IDFT | +13.8, +15.9, +15.5, +25.7, +15.7 ps | +17.7, +15.4, +16.8, +20.8, +16.0 ps |
| Setup at SS: inputs, outputs, RAM reads, RAM writes | +28.5, +109.6, +581.0, +306.7 ps | +21.0, +102.7, +571.1, +254.9 ps |
| Hold at FF: inputs, RAM writes, worst register group | +5.6, +3.6, +3.4 ps (`u_seq`) | +5.0, +4.5, +5.0 ps (lanes) |
| Standard-cell area | 9,367.9 um2 | 9,358.5 um2 (-0.1%) |
| Placed cells, of them spares | 56,748, 1,248 | 57,506, 1,200 |
| Vt mix closed (RVT, LVT, SLVT) | 77.3%, 17.2%, 5.5% | 75.5%, 19.9%, 4.6% |
| Vt mix recovered | 84.9%, 14.3%, 0.8% | 83.7%, 14.9%, 1.4% |
| Hold buffers: all (margin, ports, RAM inputs, scan shift, far leaves) | 1,994 (483, 980, 20, 497, 14) | 2,364 (698, 1,260, 79, 327, 0) |
| Tree latency at SS, min / mean / max, skew | 239.7 / 257.5 / 282.7 ps, 43.1 ps | 234.4 / 247.9 / 260.8 ps, 26.4 ps |
| Tree latency at FF, mean, skew | 162.4 ps, 32.0 ps | 153.8 ps, 18.1 ps |
| Power at the workload (TT), recovered | 54.31 mW | 54.31 mW |
| Clock power (TT) | 2.95 mW | 3.02 mW |
| Static IR drop | 0.91% (6.4 mV) | 0.82% (5.75 mV) |
| Leakage after recovery, TT (RAMs included) | 1.053 mW | 1.055 mW |
| Cells' own leakage after recovery, SS | 0.213 mW | 0.228 mW (+7%) |

The rectangle's tree is 10 ps shallower and 17 ps tighter at SS, and its
scan shift paths take 170 fewer hold buffers, but its port and margin
classes take 495 more (370 more in all), 69 of its 79 RAM-input buffers
are on `u_rob_ram1`, and its routed wire is 1.4% longer; its power at the
workload equals release 1.3's. The cost is in the middle of the die: the
lanes' broadcast operands cross the 88 um between the RE RAMs and the
channel RAMs (run 24), and the band where three RAM channels open was over
the plan's 60% density in the floorplans of run 26.

### Cost and gain of the wide-RAM derivative

Against release 1.3, whose function it has, from the sources named above;
the congestion is from `make pin-edge-congestion` on the layouts after the
tree (`runs/r39_pin_edges.txt`), and the gcell edges over capacity from the
route stage's log. Power and leakage of the RAMs are those of
the kit's abstract views, which give every RAM the same leakage and clock
energy whatever its size, so the gains in those rows are estimates that the
SoC's memory views must confirm.

| Figure | Release 1.3 | Wide-RAM derivative |
|---|---|---|
| RAM macros, area | 8, 9,831.4 um2 | 5, 9,799.4 um2 |
| Utilization of the L core at placement (cells, taps, RAMs) | 54.7% | 54.4% |
| Leakage after recovery, TT (RAMs included) | 1.053 mW | 0.665 mW (-0.388 mW) |
| Cells' own leakage after recovery, SS | 0.213 mW | 0.205 mW |
| Power at the workload (TT), recovered | 54.31 mW | 44.41 mW (-18.2%), of which about 8.9 mW is the clock energy of three fewer abstract RAMs |
| Clock power (TT) | 2.95 mW | 2.92 mW |
| Static IR drop | 0.91% (6.4 mV) | 0.65% (4.55 mV) |
| Routed wire length | 410,734 um | 354,764 um (-13.6%) |
| Fullest gcell beside a RAM's pin edge after the tree; gcell edges over capacity at the route stage's last global route | 86.3% (`u_ce_ram2`, `u_ce_ram3`); 20 | 89.0% (`u_ce_ram0`); 1 |
| Setup at SS by group: lanes, apply, LDL^H, normalizer, IDFT | +13.8, +15.9, +15.5, +25.7, +15.7 ps | +15.2, +15.7, +15.2, +18.6, +17.9 ps |
| Setup at SS: inputs, outputs, RAM reads, RAM writes | +28.5, +109.6, +581.0, +306.7 ps | +75.5, +110.9, +578.5, +314.0 ps |
| Hold at FF: inputs, RAM writes, worst register group | +5.6, +3.6, +3.4 ps (`u_seq`) | +5.2, +4.4, +5.0 ps (`u_norm`) |
| Standard-cell area | 9,367.9 um2 | 9,303.9 um2 (-0.7%) |
| Placed cells, of them spares | 56,748, 1,248 | 56,857, 1,176 |
| Vt mix closed (RVT, LVT, SLVT) | 77.3%, 17.2%, 5.5% | 74.9%, 23.2%, 2.0% |
| Vt mix recovered | 84.9%, 14.3%, 0.8% | 83.3%, 16.3%, 0.4% |
| Hold buffers: all (margin, ports, RAM inputs, scan shift, far leaves) | 1,994 (483, 980, 20, 497, 14) | 2,024 (342, 826, 308, 548, 0) |
| Tree latency at SS, min / mean / max, skew | 239.7 / 257.5 / 282.7 ps, 43.1 ps | 234.5 / 246.8 / 261.3 ps, 26.9 ps |
| Tree latency at FF, mean, skew | 162.4 ps, 32.0 ps | 153.7 ps, 20.1 ps |

The derivative gains more than the RAMs' leakage. With the read registers
beside the wide banks' pins (run 30) the channel word reaches the lanes
over a few micrometres, the wire is 13.6% shorter and the global route ends
with one gcell edge over capacity against release 1.3's 20. It pays in
hold: the reorder RAM stands at the far east end of the lower leg, and its
inputs took 179 hold buffers and the channel banks' 129, where release
1.3's RAM inputs took 20. Hold at FF is +4.4 ps at sign-off.

### Cost and gain of the low-power derivative

Against release 1.3, whose function it has. Power at the workload by class
and unit is from `make power-compare` on both recovered layouts by the same
scripts (`runs/r37_lp_power.txt`), the registers clocked on every cycle
from the same breakdown, and the other figures from the sources named
above.

| Figure | Release 1.3 | Low-power derivative |
|---|---|---|
| Standard cells at the workload (TT), recovered | 15.024 mW | 12.506 mW (-16.8%) |
| Clock tree, gates, register clock, register data, combinational | 2.874, 0.073, 4.289, 2.650, 5.138 mW | 2.222, 0.077, 2.677, 2.380, 5.150 mW |
| RAM read registers, ingests, clock root | 1.210, 0.935, 1.951 mW | 0.266, 0.107, 1.247 mW |
| Lanes, apply, LDL^H, normalizer, IDFT | 5.810, 1.710, 1.290, 0.959, 0.466 mW | 5.805, 1.715, 1.270, 0.943, 0.466 mW |
| Power at the workload, sign-off, recovered | 54.31 mW | 51.79 mW (RAM estimates unchanged) |
| Leakage after recovery, TT (RAMs included); cells' own at SS | 1.053 mW; 0.213 mW | 1.054 mW; 0.217 mW |
| Registers, clock gates, registers clocked on every cycle | 13,173, 84, 2,548 | 13,181, 97, 986 |
| Setup at SS: inputs, outputs, RAM reads, RAM writes | +28.5, +109.6, +581.0, +306.7 ps | +14.9, +56.7, +567.3, +264.7 ps |
| Setup at SS by group: lanes, apply, LDL^H, normalizer, IDFT | +13.8, +15.9, +15.5, +25.7, +15.7 ps | +14.5, +15.3, +14.7, +22.9, +17.9 ps |
| Hold at FF: inputs, RAM writes, worst register group | +5.6, +3.6, +3.4 ps (`u_seq`) | +9.2, +8.7, +8.9 ps (`u_norm`) |
| Standard-cell area | 9,367.9 um2 | 9,489.4 um2 (+1.3%) |
| Vt mix closed (RVT, LVT, SLVT) | 77.3%, 17.2%, 5.5% | 76.7%, 18.6%, 4.7% |
| Vt mix recovered | 84.9%, 14.3%, 0.8% | 84.4%, 14.9%, 0.8% |
| Hold buffers: all (margin, ports, RAM inputs, scan shift, far leaves) | 1,994 (483, 980, 20, 497, 14) | 3,874 (1,299, 1,790, 79, 688, 18) |
| Tree latency at SS, min / mean / max, skew | 239.7 / 257.5 / 282.7 ps, 43.1 ps | 242.0 / 257.8 / 289.7 ps, 47.7 ps |
| Tree latency at FF, mean, skew | 162.4 ps, 32.0 ps | 160.9 ps, 42.0 ps |
| Routed wire length | 410,734 um | 408,156 um (-0.6%) |
| Static IR drop | 0.91% (6.4 mV) | 0.85% (5.96 mV) |

The derivative pays in hold buffers, 1,880 more than release 1.3's base
layers: the ingests' beat registers are behind a gate now, so their port
paths need hold delay from 0 ps, and the closure ECO's margin of 9 ps, kept
over its route by a second round, adds margin buffers. The inputs' setup at
SS is +14.9 ps, from `re_tuser[0]` into `u_re_ingest.early_seen`.

### The 1105.92 MHz grade in detail

Figures of release 1.2 are from the sign-off command's whole runs of the
closed and recovered levels, and the rows marked release 1.3 from its whole
run (`runs/signoff_r13.txt`), unless another run or check is named.

| Target (specification) | Measured | Source | State |
|---|---|---|---|
| Core clock 1105.92 MHz (904.22 ps) at SS, 0.63 V, 100 C | setup +31.1 ps at SS, +230.6 ps at FF | slack | met |
| Hold at SS and FF | +18.3 ps at SS, +3.4 ps at FF | slack | met |
| Ring clock 100 MHz, scan shift 100 MHz | shift setup +610.8 ps, hold +3.4 ps | slack (mode shift) | met |
| Uncertainty 27 ps setup, 8 ps hold; 5% OCV | as constrained | sdc | met |
| Port budgets: RE 450 ps, channel 360 ps, output 410 ps, ring 4 ns | as constrained, port skew 18.7 ps | sdc and clocks | met |
| Modes func and shift, full scan, clock gating | 8 chains, 13,172 of 13,172 flops, 500 bits through each; the 52 spare flops stay off the chains until a fix takes one | `make scan-shift` | met |
| Utilization 53% at RTL freeze | 53.0% of the L core from the frozen RTL's cell area (8,654.8 um2) and the RAMs; 54.7% after placement, spares included | `make check-floorplan` | met |
| L outline, 3:2 box, notch 40% x 50% | die 259.20 x 172.80 um, notch 103.68 x 86.40 um | floorplan check | met |
| Die area: the outline's bounding box at most 44,789.8 um2 (locked goal) | 44,789.76 um2 (259.20 x 172.80 um) | goals (`die_area_um2`) | met |
| Pins: channel on the notch edge, RE and ring west, output south | as placed | `make check-floorplan` | met |
| Signals on M1 to M7, M8 and M9 for power | signals M2 to M7, supply pins on M9 | routing | met |
| Static IR drop within 3% per rail (2 mW and 1.2 mW per RAM) | 0.91% (6.4 mV) at 54.4 mW | ir | met (estimate, abstract RAMs) |
| SLVT at most 35% of cells | 5.5% closed, 0.8% recovered | `make vt-mix` | met |
| RVT at least 30% after recovery | 84.9% (77.3% before) | `make vt-mix` | met |
| Setup and hold met after recovery at both corners, no new violations | setup +15.3 ps at SS, hold +18.3 ps at SS and +3.4 ps at FF; SIGNOFF PASS with the closed database frozen | `runs/signoff_recovered.txt` | met |
| Spare cells (release 1.2): about 2% of the placed cells, in islands on a regular grid over both legs, every logic cell within about 25 um of a complete island | 1,248 cells (2.2% of 56,748), 52 islands of 24 on a staggered 30.24 x 25.92 um grid, none in a RAM halo or the notch; largest distance 23.7 um | `make spare-report` | met |
| Release 1.3: symbol number on the output, broadcast ring writes, in metal and vias on the release 1.2 base | SIGNOFF PASS of `signoff/lomnica_pucch_r13.toml` under the release bars, 30 checks passed (bench and gatesim with the patched testbench, coverage 99.9% lines and 99.7% branches, mutants 96.7% and 95%, equiv and rtl against the changed netlist and RTL, frozen, timing in both modes, DRC, LVS, IR, goals, record) | `runs/signoff_r13.txt` | met |
| Release 1.3: cells added, removed and moved 0; masks above M5 held | 0, 0 and 0 (74 nets rerouted, 38 spares taken); V5 to M9 unchanged by sign-off's frozen check and by `make mask-compare`; the changed masks are V1 to M5 | frozen; `make mask-compare` | met |
| Release 1.3: setup and hold at SS and FF in both modes | func setup +13.8 ps SS, +226.8 ps FF; hold +18.3 ps SS, +3.4 ps FF; shift setup +312.1 ps SS (+610.8 ps in release 1.2) | slack | met |
| Release 1.3: full scan, the taken spare flop on its clock's chain | the broadcast register on a spare flop moved to `ring_clk` and stitched into chain 7 (263 flops, odd); 500 bits through each chain | `make scan-shift` on the patched netlist | met |
| Release 1.3: hand-off views rebuilt, LEF unchanged against release 1.2, views timed in OpenSTA | GDS, netlist, Liberty per corner, SPEF and SDC rebuilt; functional timing within 0.1 ps of sign-off; the LEF equals release 1.2's, its header comment aside: no spare is taken from an island within 3 um of the die's edges, and the touched nets are routed with the 2 um edge band blocked | `make views-r13` | met |
| Release 1.3: own proof of the patched netlist against the changed RTL | EQUIVALENT (`make equiv-eco`, scan_en held low) | `make eco-metal` | met |
| Release 1.3: DRC on every window that the change's wires touch | all 30 windows that the change touches are drawn by the whole run and five seeds (`eco/r13/drc_seeds.txt`); none has a marker beyond the rules that stock blocks break; `make r13-drc-cover` passes | `runs/r37_drc_windows.txt` | met |
| Hold buffers (release 1.1 aim: half of release 1.0's 7,892) | 1,994 (1,477 in release 1.1) | `make hold-report` | met |
| Clock tree latency at SS (release 1.1 aim: about 200 ps) | mean 257.5 ps (239.7 to 282.7 ps, skew 43.1 ps) | `make tree-report` | aim missed, see below |
| Power at the workload (TT) and clock share | 54.43 mW closed, 54.30 mW recovered; clock 2.95 mW | power | reported |
| About 50,000 placed cells | 56,748 placed (1,248 spares, 1,994 hold buffers), 49,707 logic cells at synthesis | placement and size | above the estimate, see below |
| Throughput, PRB within 120 x `ISSUE_CYCLES` (at most 11,520) | 11,520 cycles at `ISSUE_CYCLES` 96 | bench | met |
| Bit-exact against the model | every output beat of 12 runs | bench and gatesim | met |
| Coverage 90% lines and branches | 99.9% lines, 99.7% branches | coverage | met |
| Mutants 85% of 30, 70% of 20 in control | 96.7%, 95% | mutants | met |
| DRC and LVS | No marker beyond the rules that stock blocks break, in the windows drawn: 94 of the die's 468 in each whole run; the other windows were not checked. LVS clean (metal and vias traced to the cells' pins, no devices) | drc and lvs | met in the windows drawn |
| Equivalence of the routed netlist with the RTL | Proved against the RTL by the equivalence checker with scan held off, for the closed and the recovered netlists (`make equiv-layout`). Sign-off's `equiv` proves the final netlist equal to the synthesized one; its `rtl` proves 12,259 of 13,172 registers' next states and every output, clock and reset against the RTL, and leaves 913 registers to 64 random runs of 20,000 cycles | own checks; equiv and rtl | met |

The design is larger than the plan's estimate of 50,000 cells. `ISSUE_CYCLES`
is at 96, the end of its range that comes nearest (49,657 cells at
synthesis against 53,118 at 64, `runs/sizing.rst`), and the rest of the design is built once
at every interval. Registers are a quarter of the cells, and the kit's flops
have only an inverted output, so most registers also carry an inverter.

Sign-off's own `utilisation_pct` (44.2%) divides by the core's bounding box,
not by the L, so the 53% target is measured by the floorplan check.

The tree's latency misses the aim of about 200 ps. The clock enters at the
middle of the west edge, and the registers sit 5 to 7 LVT buffer levels
down, at about 40 ps a level at SS. An SLVT tree reached 219 ps in a trial
but added 0.17 mW of leakage at SS, so the tree stays LVT
(`runs/r11_tree_hold.rst`). The spare islands raised the mean from 248.1
to 259.0 ps and cut the skew from 54.3 to 37.5 ps on the layouts of run 16
(`runs/r16_release_1_2.rst`).

## Known weaknesses

The pivot clamp's change (run 37) and the clean rebuild (run 40):

- The clean rebuild of all eleven levels (run 40, 175 minutes) runs a
  whole run at about 12 cores with release 1.3's two four-core DRC draws
  beside it for their first 46 minutes, and the own checks and views
  beside the later runs; the machine's load stood over its 15 cores for 107
  of 183 minutes, up to 24.8.
- What is known of nearly dependent users rests on drawn cases (a pair at
  any two positions, one user 2 to 4096 times the other, no loading, and a
  received vector that the estimates explain up to noise of 0.003 rms per
  part): the model check's 1,602 REs and the RTL test's 9 PRBs, and the
  model sweep's 2 million REs each of pairs, pairs with real ratios and
  three users on one direction (run 41). No entry of L saturated, but
  nothing bounds the users outside: 0.5 to 1.5 REs per million of each
  sweep lie over 400 LSB of Q3.13 from the float MMSE (worst 497.4), and
  three REs found beyond the samples lie 433, 447 and 513 LSB off. Three
  and four users on one direction and two pairs are tried in the model
  alone, not at the RTL's ports; with four users or two pairs only L's
  range is judged, which the model check's 200 REs of each pass with a
  clamp at 2^-14 too (the sweep's 20,000 REs of each do not). Channels that
  differ between DMRS symbols were not tried.
- The float MMSE of a nearly dependent pair with no loading moves by up to
  555 LSB of Q3.13 over the sweep's REs when only the channel is rounded to
  Q2.14, and in the REs over 400 LSB the design lay within 83 LSB of the
  sent symbols and the float MMSE over 345 LSB from them. The tests judge
  the other users to 400 LSB, their tolerance and not a bound, and the pair
  itself not at all.

The low-power derivative:

- The power target rests on the project's own breakdown. Its activity is
  the simulator's four-state run without cell delays, so glitches are left
  out, and 404 nets that stay X for the whole run (registers never loaded)
  are counted as still. Sign-off's own check on the same layouts agrees on
  the cells within 0.2% for release 1.3.
- The breakdown of a placed design times ideal clocks, and there the timer
  does not carry a gate's activity to its output, so placed gate shares
  (and the placed comparison) judge direction only.
- The gated port registers and the ECO's 9 ps margin cost 1,880 more hold
  buffers than release 1.3's base layers have (3,874 against 1,994 on run
  37's layouts), 1,626 more in the margin and port classes. Run 34's layout
  of the derivative had 2,848. Of the rise to 3,874, 795 buffers are on the
  ports' paths: in run 37's tree the ingests' gated beat registers capture
  12 to 20 ps later on average at FF, since the tree builder drove the
  `ce` ingest's beat gate with BUFx4 leaves in place of BUFx6f, from a root
  placed toward seven `start_seq` registers that placement had put in the
  lower leg (run 42, `runs/r42_lp_hold_trace.rst`). Why the builder chose
  those leaves, and the rises of the other classes, were not traced, and
  no remedy was tried.
- The paired RAMs keep a read gate and a `ce_q` register each, three of
  each more than the shared enables need.
- The closed level's setup at SS is +15.4 ps on run 37's layout, on the
  input path from `re_tuser[0]` to `u_re_ingest.early_seen` (+30.4 ps on
  run 34's). The recovery's setup floor followed it down from 15 to 14.2 ps
  by its own timing, and sign-off reads +14.5 ps after recovery.
- The lockstep testbench does not exercise `test_mode` or `scan_en`, and
  runs from X only, not from a random start state.
- Sign-off's DRC drew 94 of 468 windows in each of the two runs, with no
  further seeds for the derivative.

The wide-RAM derivative:

- Hold at FF is +4.4 ps on both levels (run 37), at
  `u_ce_ingest.wr_addr[2]` into `u_ce_ram1`, and was +0.9 ps before the
  pivot clamp's change. The closure ECO repairs hold to 5 ps, and its own
  route takes part of that back.
- On run 37's layout the reorder RAM's inputs took 179 hold buffers and
  `u_ce_ram1`'s 90 (2,024 in all), since the reorder RAM stands at the far
  east end. The tree's placement of RAM clock buffers was not changed for
  the derivative.
- `u_lanes.ce_word` is clocked behind the lanes' clock gate and the read
  registers are not, so the bank word can need hold delay on a one-gate
  path. The first layout of run 31 put 308 hold buffers on it. On run 37's
  layout no hold buffer ends at `ce_word`, but the margin depends on where
  the tree places that gate's leaves.
- The power and leakage gains rest on the kit's abstract RAM views, which
  charge every RAM 128.9 uW of leakage and 1.345 pJ per clock edge whatever
  its size. A compiled 256x256 memory holds the bit cells of two 256x128
  memories, so the gains on silicon may be much smaller.
- DRC of run 37's layout was drawn by the two whole runs alone, 94 of the
  die's 468 windows each. The eight more seeds of run 35 (319 windows with
  those runs, `runs/r35_wide_drc_windows.txt`) drew the layout before the
  pivot clamp's change.
- After recovery the setup margin at SS is +15.2 ps, the recovery's floor,
  against +30.1 ps closed (run 37).

The rectangular derivative:

- The band between the channel RAMs and the reorder RAMs, where three RAM
  channels open, held 64.1% of its rows at placement on the layouts before
  the pivot clamp's change, over the plan's 60% per region, and three
  floorplans that tried to empty it each lost the placement
  (`runs/r26_band_trials.rst`). The floorplan check therefore prints the
  band as a known exception with its density and does not judge it, so a
  later layout is not held to 60% there; on run 37's layout the band holds
  58.8% at placement. Its detailed route is clean.
- The route stage's global route ends with 29 tracks over on 24 gcell
  edges (19 of them on M6), none short of tracks (run 37); on run 25's
  layout the tightest spot lay in the `ce_ingest` strip at the east edge.
  The detailed route has no violation.
- Hold at FF is +4.2 ps on the closed level and +4.5 ps on the recovered
  one (run 37), at `re_tuser[0]` on the closed level.
  The closure ECO repairs hold to 5 ps, and its own route takes 0.8 ps of
  that back.
- After recovery the setup margin at SS is +15.4 ps, the recovery's floor,
  against +32.5 ps closed (run 37).
- DRC of run 37's layout was drawn by the two whole runs alone, 77 of the
  die's 384 windows each. The eight seeds of run 28 (294 windows with
  those runs) drew the layout before the pivot clamp's change.
- The lanes' broadcast operands cross the 88 um between the two RAM
  groups. At placement their worst path read +23.0 ps against +45.6 ps in
  the L, and after the tree -24.0 ps, which the tree stage's repair closed.
- The pin placer keeps the L's order of the pin groups on the west edge,
  but within a group the bits lie in an order of their own, so the SoC must
  take the derivative's pin places from its own LEF.
- The outline basis is the frozen RTL's cell area, kept as a figure
  (8654.8 um2) in `flow/flow.mk`, and the placed RAMs, read by both the
  floorplan and its check. A synthesis of today's RTL would give 8685.6
  um2, one more step of the outline rule, so the figure must not be
  remeasured. The configurations that copy the L's pins fail their
  floorplan check if their die differs from it.

The 1228.8 MHz grade:

- Hold at FF is +3.7 ps on both levels (run 37), at
  `u_re_ingest.wr_data[22]` into `u_re_ram1`. The grade's closure ECO repairs hold to 5 ps on sign-off's
  extraction with the constraints read after it. With both corners loaded it
  counts the port budgets from one register for both corners, where
  sign-off picks one at each; on the grade's layout the two lie within
  0.1 ps of each corner's mean (`runs/r22_release_1_4.rst`).
- The base's closure ECO still reads the constraints before the extraction,
  so that releases 1.2 and 1.3 rebuild as released. On a new base layout
  its port budgets can count from a register several ps off sign-off's,
  which the grade's first layout showed (15 input ends short by up to
  2.5 ps).
- After recovery the grade's setup margin at SS is +15.5 ps, the
  recovery's floor, against +22.2 ps closed (run 37).
- The grade carries 1,608 spare cells (2.7% of its cells) against the
  base's 1,248 (2.2%), since its reach is 22.5 um and no island may lie in
  the edge band; 14 of its 67 islands fill gaps off the grid.
- DRC of run 37's layout was drawn by the grade's two whole runs alone, 94
  of the die's 468 windows each. The four seeds of run 22 (303 windows with
  those runs) drew the layout before the pivot clamp's change.
- `u_re_ram0`'s clock pin lands 1.0 ps after the register mean at SS and
  its inputs took 52 hold buffers, while `u_re_ram1` is clocked 20.0 ps
  early (30 buffers), which costs setup into it (run 37).
- The SDC sets no slew limit on clock paths, so no own check of clock slew
  runs. Sign-off's clocks check judges the tree's slew (37.0 ps).
- The grade's sign-off reads release 1.3's patched design description,
  whose flow entry names the base's constraints; sign-off notes this, and
  times the grade's own SDC, which its modes name.

The 1105.92 MHz grade and earlier releases:

- Sign-off's `rtl` check is not a full proof: it leaves the next states of
  913 of 13,172 registers undecided (623 in the lanes, 114 in the apply
  unit's multiplier, 129 in the LDL^H unit's multiplier and reciprocal, 47
  in the IDFT), and those rest on 64 random runs of 20,000 cycles (run 37).
  The full proof of the routed and recovered netlists against the RTL is
  the equivalence checker's (`make equiv-layout`, run 37), with scan held
  off.
- DRC was run on part of the die's 468 windows only: 94 in each whole run
  of run 37, and for release 1.3 the five seeds of `eco/r13/drc_seeds.txt`
  over its change (`runs/r37_drc_windows.txt`). The other windows were not
  checked.
- Hold slack at FF is 3.4 ps (run 37), at the scan input of
  `u_seq.issue_ctx[55]`. The
  closure ECO repairs hold to 5 ps on the router's extraction, with the
  constraints read before it, which reads hold a few ps kinder than
  sign-off (the cause is in the grade's first item above).
- Release 1.2's layout takes 1,994 hold buffers (input ports 980, scan
  shift 497, margin 483, run 37), against 1,477 in release 1.1 without the
  spare islands (run 16). The islands change the placement and the tree;
  the cause was not traced further.
- The patch search of the metal-only flow finds changed registers and
  reuses old nets by simulation on biased random patterns. At 4,096
  patterns it missed 19 of the 32 noise-floor registers of release 1.3,
  which sign-off's `equiv` and the equivalence checker found; it now draws
  65,536. The proofs, not the search, decide the change.
- Release 1.3's farthest patch gate sits 41.1 um from the centre of its
  pins (reach 25 um, run 37), after OAI21 ran short near the patch. Seven
  of the 52 islands are now incomplete, and the largest distance from a
  logic cell to a complete island is 62.2 um near them (`make
  spare-report`). Shift-mode setup fell from +610.8 ps on the recovered
  layout to +312.1 ps, since the patched cone's gates stand far from
  their loads.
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
- Every GDS carries the time it was written (its library and cell
  dates), so a GDS made again differs in bytes from the earlier one, and
  rebuilds are compared by their DEFs.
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
