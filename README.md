# lomnica-pucch

lomnica-pucch is a joint multi-user MMSE receiver for PUCCH format 4 in a 5G
base-station SoC. Up to four users share one resource block, each spread by
its own cover code. The block builds the MMSE filter across eight antennas
for every data RE, applies it, and removes each user's transform precoding
with a 12-point IDFT. It is one flat ASAP7 hard macro, `lomnica_pucch`, with
an L-shaped outline, eight SRAM macros and a 1105.92 MHz core clock. The SoC
carries four instances, one per 100 MHz carrier, chained on a register ring.

| Release | Level | What it is |
|---|---|---|
| 1.2 | `lomnica_pucch`, `lomnica_pucch_recovered` | the L at 1105.92 MHz, closed, and its leakage-recovery ECO |
| 1.3 | `lomnica_pucch_r13` | release 1.2's base layers with new metal: OFDM symbol in `out_tuser`, broadcast ring writes |
| 1.4 | `lomnica_pucch_fast`, `_fast_recovered` | the L at 1228.8 MHz on base layers of its own |
| 1.5 | `lomnica_pucch_rect`, `_rect_recovered` | release 1.3's function in a 3:2 rectangle |
| 1.6 | `lomnica_pucch_wide`, `_wide_recovered` | release 1.3's function in the L with five wider RAMs |
| 1.7 | `lomnica_pucch_lp`, `_lp_recovered` | release 1.3's function in the L at lower power: fewer registers clocked on every cycle |

Every configuration has release 1.2's pins (all 810) and the SDC of its grade.

![Placement of the low-power derivative's recovered layout: RAMs, standard cells coloured by unit, pins by interface](runs/layout_lp.png)

**Status: all eleven levels of releases 1.2 to 1.7 are signed off with
the release bars (SIGNOFF PASS), in run 37 in the working build (flow of
commit 4692ba6) and again in run 40, `make signoff` of commit c6e3b8c in a
fresh clone with an empty build and home (175 minutes, every step
passed), whose layouts and sign-off figures equal run 37's
(`runs/r40_clean_rebuild.rst`).** The LDL^H factorization of every
configuration clamps its pivots at 2^-10 of the normalized scale
([doc/numerics.rst](doc/numerics.rst), LDL^H factorization): with nearly
dependent users and no loading, no entry of L saturated in 7 million REs,
and where the estimates explain the received vector up to little noise the
other users' estimates came within 400 LSB of the float MMSE's in all but
0.5 to 1.5 REs per million (`make model-sweep`, run 41; `make
model-check`, `make test-dependent`). The low-power derivative's standard
cells draw 12.506 mW at the workload against release 1.3's 15.024 mW,
16.8% below, against the target of at least 15% (`runs/r37_lp_power.txt`). CI (`.ci/run`, fresh clone, empty home) passed
on commit 08585eb in 765 s. The commits after run 40 change no RTL,
constraint or layout script: they add model checks, the model sweep,
report targets, records and documents. The pictures of every layout, the cost and gain of
each grade and derivative and the weaknesses of each release are in
[doc/releases.md](doc/releases.md).

## Targets and results

Each column is one level, and every figure comes from run 37 (flow of
commit 4692ba6), which run 40 repeated figure for figure: sign-off's from
its whole run with `--release`
(excerpts in `runs/signoff_*.txt`), the Vt mix from the own checks
(`make vt-mix`), the cells' power at the workload from `make power-compare`
and `make power-lp`, and the pins from the views' LEF comparisons. Times
are ps.

| Target (specification) | 1.2 closed | 1.2 recovered | 1.3 | 1.4 closed | 1.4 recovered | 1.5 closed | 1.5 recovered | 1.6 closed | 1.6 recovered | 1.7 closed | 1.7 recovered |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Run, commit | 37, 4692ba6 | 37, 4692ba6 | 37, 4692ba6 | 37, 4692ba6 | 37, 4692ba6 | 37, 4692ba6 | 37, 4692ba6 | 37, 4692ba6 | 37, 4692ba6 | 37, 4692ba6 | 37, 4692ba6 |
| Sign-off, release bars | PASS (29) | PASS (30) | PASS (30) | PASS (29) | PASS (30) | PASS (29) | PASS (30) | PASS (29) | PASS (30) | PASS (29) | PASS (30) |
| Core clock at SS | 904.22 | 904.22 | 904.22 | 813.80 | 813.80 | 904.22 | 904.22 | 904.22 | 904.22 | 904.22 | 904.22 |
| Setup at SS, func | +31.1 | +15.3 | +13.8 | +22.2 | +15.5 | +32.5 | +15.4 | +30.1 | +15.2 | +15.4 | +14.5 |
| Setup at FF, func | +230.6 | +227.1 | +226.8 | +180.0 | +173.7 | +256.7 | +223.8 | +235.9 | +236.4 | +213.7 | +213.8 |
| Hold, func and shift, SS / FF | +18.3 / +3.4 | +18.3 / +3.4 | +18.3 / +3.4 | +18.9 / +3.7 | +21.4 / +3.7 | +16.1 / +4.2 | +18.8 / +4.5 | +18.3 / +4.4 | +18.3 / +4.4 | +17.1 / +8.7 | +26.5 / +8.7 |
| Scan shift and ring at 100 MHz, shift setup | +610.8 | +610.8 | +312.1 | +525.8 | +483.7 | +628.5 | +586.9 | +632.8 | +611.0 | +533.2 | +533.2 |
| SLVT at most 35% of cells, RVT at least 30% after recovery | 5.5% | 0.8%, RVT 84.9% | 0.8%, RVT 84.9% | 5.4% | 1.5%, RVT 78.8% | 4.6% | 1.4%, RVT 83.7% | 2.0% | 0.4%, RVT 83.3% | 4.7% | 0.8%, RVT 84.4% |
| Static IR drop within 3% per rail | 0.91% | 0.91% | 0.91% | 1.35% | 1.35% | 0.82% | 0.82% | 0.65% | 0.65% | 0.85% | 0.85% |
| Power at the workload, sign-off (mW, RAMs estimated) | 54.43 | 54.30 | 54.31 | 60.78 | 60.66 | 54.41 | 54.31 | 44.49 | 44.41 | 51.90 | 51.79 |
| Standard cells at the workload, 15% below release 1.3 (mW) | -- | -- | 15.024 | -- | -- | -- | -- | -- | -- | 12.613 | 12.506, 16.8% below |
| Standard-cell area (um2) | 9,367.9 | 9,367.9 | 9,367.9 | 9,518.6 | 9,518.6 | 9,358.5 | 9,358.5 | 9,303.9 | 9,303.9 | 9,489.4 | 9,489.4 |
| Outline (um2), the L at most 44,789.8, the rectangle at most 35,831.8 | 44,789.8 | 44,789.8 | 44,789.8 | 44,789.8 | 44,789.8 | 35,777.6 | 35,777.6 | 44,789.8 | 44,789.8 | 44,789.8 | 44,789.8 |
| Release 1.2's 810 pins (the recovered level's views) | the reference | the reference | same LEF | equal | equal | equal by name, layer and shape | equal by name, layer and shape | equal | equal | -- | equal |
| A PRB in at most 11,520 cycles | 11,520 | 11,520 | 11,520 | 11,520 | 11,520 | 11,520 | 11,520 | 11,520 | 11,520 | 11,520 | 11,520 |
| Routed netlist equal to the RTL | proved | proved | proved | proved | proved | proved | proved | proved | proved | proved | proved |

Every level also meets the port budgets, the uncertainty and OCV of the
specification, full scan with clock gating, signals on M1 to M7 and the
spare rules, each signed off in run 37. The record of `runs/signoff.csv`
holds the figures of the runs that made each level first (runs 16 to 34);
every release run of runs 37 and 40 found its figures within bounds of
it, the rectangle's after its routed wire was renewed.

## Open

- The tables of [doc/releases.md](doc/releases.md) are from run 37 and
  its cause reports (run 39, `make cause-reports`), but for the rows that
  name an earlier run: the rectangle's placed-wire comparison (run 24), the
  tree trials (run 11) and the band trials (run 26) were made on the
  layouts before the pivot clamp's change and not made again. The
  low-power derivative's hold buffers rose from 2,848 (run 34) to 3,874 on
  run 37's layout, 1,880 more than release 1.3's base layers. 795 of the
  1,026 more are on the ports' paths, whose gated ingest registers the
  tree clocks 12 to 20 ps later (run 42); why the tree builder did so was
  not traced, and no remedy was tried.
- The tests of nearly dependent users judge the users outside the pair to
  400 LSB of Q3.13 on their own REs. That is their tolerance, not a bound
  of the design: over 2 million REs of each construction 0.5 to 1.5 REs
  per million lie beyond it (worst 497.4 LSB, run 41), and three REs found
  beyond the samples lie 433, 447 and 513 LSB off (538 with a direct solve
  of the float MMSE). There the float MMSE is the worse estimate, and
  rounding only the channel to Q2.14 moves it by up to 555 LSB. All of it
  holds only for received vectors that the estimates explain up to noise
  of 0.003 rms per part: with more unexplained signal the float MMSE with
  no loading is no reference. Three and four users on one direction and
  two pairs are tried in the model alone (`make model-check`, `make
  model-sweep`), not at the RTL's ports. With four users or two pairs only
  L's range is judged, and the model check's 200 REs of each pass a clamp
  at 2^-14 too; the sweep's draws do not.
- The other weaknesses of every release, first of all the hold margins of
  3.4 to 4.4 ps at FF of releases 1.2 to 1.6, are listed in
  [doc/releases.md](doc/releases.md#known-weaknesses).

## Building

| Command | What it does |
|---|---|
| `make test` | The CI checks (`.ci/run`): sign-off of lock, design, bench, coverage and mutants; synthesis, floorplan and placement of every configuration with its floorplan check and early sign-off; equivalence of the placed netlist; the SDC comparison of the grades; the derivatives' own tests; the model check and the RTL test of nearly dependent users |
| `make signoff` | Every configuration from RTL to GDS, the closure and recovery ECOs, the whole sign-off runs with the release bars, the own checks and the hand-off views; each step's line gives its time, cores and peak memory |
| `make bench` | The twelve testbench runs at `ISSUE_CYCLES` 96 (`make bench-issue` at 48 and 64) |
| `make views handoff-timing` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC, timed in plain OpenSTA beside sign-off (`doc/integration.rst`) |
| `make r13`, `make fast`, `make rect`, `make wide`, `make lp` | Each release's layout in its own build folder, with `-recover`, `signoff-`, `own-checks-` and `views-` targets of the same stem |
| `make lp-trial` | The low-power derivative's placement trial beside release 1.2's placement |
| `make power-r13 power-lp-rec power-compare` | Power at the workload by class and unit, and the two side by side (`flow/power.mk`) |
| `make cause-reports` | Hold buffers by class, clock tree latency, power and leakage, slack by path group and the congestion beside the RAMs' pin edges, on every configuration's layouts, and the tree below the low-power derivative's ingest gates (`make gate-report`): the sources of the release page's cost tables |
| `make issue-profile` | Clock gate and RAM enables in each cycle of an issue, on the RTL |
| `make test-lp-lockstep test-lp-lockstep-mutant power-tests` | Release 1.3 and the derivative side by side on every output and cycle, and the checks of the power scripts, each seen to fail on a bad input |
| `make model-sweep` | Nearly dependent users with no loading in the model over millions of REs: saturations of L, and the users outside against the float MMSE and the sent symbols (`doc/numerics.rst`, LDL^H factorization) |
| `make test-dependent test-dependent-mutant` | Nearly dependent users with no loading at the ports (`tests/cases/dependent`): the RTL against the model bit for bit, the users outside the pair against the float MMSE and L in range, and the same run on a copy with the pivot clamp at 2^-14, which must fail |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. `flow/outline_basis.tcl` measured the outline basis on the
frozen RTL's synthesis and runs in the build up to commit 4552400; the
figure is now kept in `flow/flow.mk`, so that no later RTL moves the
outline. The project needs the sign-off command `signoff` (only
its SIGNOFF PASS counts as signed off), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
KLayout. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

The specification is `doc/plan.rst`, with the interface, arithmetic, units,
design review and integration notes beside it in `doc/`, and every run
that decided something has a record in `runs/`.
