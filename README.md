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

**Status: release 1.7 is signed off: `make signoff` from a clean checkout of
commit 46ad6ec (run 36, empty build and home, 340 minutes) rebuilt all
eleven configurations of releases 1.2 to 1.7 and signed each off with the
release bars (SIGNOFF PASS), with every own check passing.** Every layout
came out byte for byte as in the runs that the table names (for release
1.7, run 34, flow of commit c304099). The low-power derivative's standard
cells draw 12.469 mW at the workload against release 1.3's 15.050 mW,
17.1% below, against the target of at least 15% (`runs/r34_lp_power.txt`).
CI (`.ci/run`, fresh clone, empty home) passed on commit 006c09b in
1,226 s, with the derivative's placement, floorplan check, lockstep runs
and early sign-off in it. The results, the pictures of every layout, the
cost and gain of each grade and derivative and the weaknesses of each
release are in [doc/releases.md](doc/releases.md).

## Targets and results

Each column is one configuration, and its figures come from the run and
commit in its first row: sign-off's figures from its whole run with
`--record` (`runs/signoff.csv`), the rest from the records named in
`runs/README.rst`. Every configuration was repeated byte for byte by the
clean run 36 (commit 46ad6ec) with `--release`. Times are ps, at SS for
setup and at the worse of SS and FF for hold.

| Target (specification) | 1.2 closed | 1.2 recovered | 1.3 | 1.4 closed | 1.4 recovered | 1.5 closed | 1.5 recovered | 1.6 closed | 1.6 recovered | 1.7 closed | 1.7 recovered |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Run, commit | 17, 06c5672 | 17, 06c5672 | 20, c26ba2b | 22, c8d8fa9 | 22, c8d8fa9 | 25, 07ae177 | 25, 07ae177 | 31, 9030c52 | 31, 9030c52 | 34, c304099 | 34, c304099 |
| Sign-off | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| Core clock at SS | 904.22 | 904.22 | 904.22 | 813.80 | 813.80 | 904.22 | 904.22 | 904.22 | 904.22 | 904.22 | 904.22 |
| Setup at SS, func | +36.9 | +15.3 | +15.1 | +30.0 | +15.1 | +37.9 | +15.2 | +26.9 | +15.4 | +30.4 | +15.4 |
| Hold, func and shift | +2.9 | +2.9 | +2.9 | +3.4 | +3.4 | +4.1 | +4.1 | +0.9 | +0.9 | +8.1 | +8.1 |
| Scan shift and ring at 100 MHz, shift setup | met | met | +330.3 | +461.1 | +461.1 | +586.2 | +586.2 | +561.7 | +561.7 | +582.1 | +582.1 |
| SLVT at most 35% of cells, RVT at least 30% after recovery | 4.8% | 0.5%, RVT 82.3% | 0.5%, RVT 82.3% | 7.2% | 1.7%, RVT 76.8% | 5.1% | 0.8%, RVT 83.9% | 6.2% | 0.9%, RVT 82.5% | 5.2% | 1.0%, RVT 83.2% |
| Static IR drop within 3% per rail | 0.92% | 0.92% | 0.92% | 1.00% | 1.00% | 0.80% | 0.80% | 0.62% | 0.62% | 0.87% | 0.87% |
| Power at the workload, sign-off (mW, RAMs estimated) | 54.45 | 54.33 | 54.33 | 60.51 | 60.36 | 54.23 | 54.12 | 44.34 | 44.20 | 51.86 | 51.75 |
| Standard cells at the workload, 15% below release 1.3 (mW) | -- | -- | 15.050 (run 33) | -- | -- | -- | -- | -- | -- | 12.579 | 12.469, 17.1% below |
| Standard-cell area (um2) | 9,408.6 | 9,408.6 | 9,408.6 | 9,450.3 | 9,450.3 | 9,293.2 | 9,293.2 | 9,273.6 | 9,273.6 | 9,395.9 | 9,395.9 |
| Outline (um2), the L at most 44,789.8 | 44,789.8 | 44,789.8 | 44,789.8 | 44,789.8 | 44,789.8 | 35,777.6 (rectangle, locked limit 35,831.8) | 35,777.6 | 44,789.8 | 44,789.8 | 44,789.8 | 44,789.8 |
| Release 1.2's 810 pins | the reference | the reference | same LEF | equal | equal | equal by name, layer and shape | equal | equal | equal | -- | equal (the recovered level's views) |
| A PRB in at most 11,520 cycles | 11,520 | 11,520 | 11,520 | 11,520 | 11,520 | 11,520 | 11,520 | 11,520 | 11,520 | 11,520 | 11,520 |
| Routed netlist equal to the RTL | proved | proved | proved | proved | proved | proved | proved | proved | proved | proved | proved |

Every configuration also meets the port budgets, the uncertainty and OCV
of the specification, full scan with clock gating, signals on M1 to M7 and
the spare rules, each signed off in the runs named and again in run 36.

## Open

- Missed: the clean rebuild's aim of about four hours. Run 36 took
  340 minutes. Whole runs go one at a time, and eleven of them need
  about 4.2 hours even alone on the machine (20 to 23 minutes each at about
  12 cores); beside release 1.3's DRC draws, which take two four-core seeds,
  the machine stood at a load of 20.5 on 15 cores, four runs took 29 to 30
  minutes and the draws 144; and the own checks, one at a time, ended 39
  minutes after the last whole run (`runs/r36_release_1_7.rst`).
- Release 1.7's costs: 2,848 hold buffers against release 1.3's 2,383, since
  the ingests' gated beat registers need hold delay on their port paths and
  the closure ECO keeps 9 ps, and the inputs' setup at SS is +24.6 ps
  against +51.0. Its other weaknesses, and those of releases 1.2 to 1.6
  (first of all release 1.6's hold of +0.9 ps at FF), are listed in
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
| `make issue-profile` | Clock gate and RAM enables in each cycle of an issue, on the RTL |
| `make test-lp-lockstep test-lp-lockstep-mutant power-tests` | Release 1.3 and the derivative side by side on every output and cycle, and the checks of the power scripts, each seen to fail on a bad input |
| `make test-dependent test-dependent-mutant` | Nearly dependent users with no loading at the ports (`tests/cases/dependent`): the RTL against the model bit for bit, the users outside the pair against the float MMSE and L in range, and the same run on a copy with the old pivot clamp, which must fail |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. The project needs the sign-off command `signoff` (only
its SIGNOFF PASS counts as signed off), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
KLayout. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

The specification is `doc/plan.rst`, with the interface, arithmetic, units,
design review and integration notes beside it in `doc/`, and every run
that decided something has a record in `runs/`.
