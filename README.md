# lomnica-pucch

lomnica-pucch is a joint multi-user MMSE receiver for PUCCH format 4 in a 5G
base-station SoC. Up to four users share one resource block, each spread by
its own cover code. The block builds the MMSE filter across eight antennas
for every data RE, applies it, and removes each user's transform precoding
with a 12-point IDFT. It is one flat ASAP7 hard macro, `lomnica_pucch`, with
an L-shaped outline, eight SRAM macros and a 1105.92 MHz core clock. The SoC
carries four instances, one per 100 MHz carrier, chained on a register ring.

![Routed layout](runs/layout.png)

**Status.** The closed design is signed off: the whole sign-off run of run 6
(commit c35972a) ended in SIGNOFF PASS, and so did the whole run of the
leakage-recovery ECO on that database (run 7), whose layout gives the
hand-off views. `make signoff` from a clean checkout of commit 0a6868a
rebuilt both and passed again with the same figures (run 8). The RTL has
been frozen since commit 341391d.

## Targets and results

Figures are from the sign-off command's whole run 6 (layout of commit
c35972a, `runs/signoff_closed.txt`) unless another run or check is named.
Run records are in [runs/](runs/README.rst). Paths through the RAMs rest on
their abstract, typical-only views and are estimates.

| Target (specification) | Measured | Source | State |
|---|---|---|---|
| Core clock 1105.92 MHz (904.22 ps) at SS, 0.63 V, 100 C | setup +47.1 ps at SS, +232.1 ps at FF | run 6, slack | met |
| Hold at SS and FF | +21.4 ps at SS, +13.4 ps at FF | run 6, slack | met |
| Ring clock 100 MHz, scan shift 100 MHz | shift setup +620.0 ps, hold +13.4 ps | run 6, slack (mode shift) | met |
| Uncertainty 27 ps setup, 8 ps hold; 5% OCV | as constrained | run 6, sdc | met |
| Port budgets: RE 450 ps, channel 360 ps, output 410 ps, ring 4 ns | as constrained, port skew 33.4 ps | run 6, sdc and clocks | met |
| Modes func and shift, full scan, clock gating | 8 chains, 13,172 of 13,172 flops, 500 bits through each | run 6, `make scan-shift` | met |
| Utilization 53% at RTL freeze | 53.0% of the L core from the scan netlist; 54.2% after placement | `make check-floorplan` | met |
| L outline, 3:2 box, notch 40% x 50% | die 259.20 x 172.80 um, notch 103.68 x 86.40 um | floorplan log | met |
| Pins: channel on the notch edge, RE and ring west, output south | as placed | `make check-floorplan` | met |
| Signals on M1 to M7, M8 and M9 for power | signals M2 to M7, supply pins on M9 | run 6, routing | met |
| Static IR drop within 3% per rail (2 mW and 1.2 mW per RAM) | 1.22% (8.5 mV) at 54.4 mW | run 6, ir | met (estimate, abstract RAMs) |
| SLVT at most 35% of cells | 4.5% closed, 0.9% recovered | `make vt-mix` | met |
| RVT at least 30% after recovery | 83.4% (77.4% before) | `make recover` | met |
| Setup and hold met after recovery at both corners, no new violations | setup +22.2 ps at SS, hold +21.3 ps at SS and +13.4 ps at FF; SIGNOFF PASS with the closed database frozen | run 7 (`runs/signoff_recovered.txt`) | met |
| About 50,000 placed cells | 62,071 placed, 49,529 logic cells at synthesis | run 6, placement and size | above the estimate, see below |
| Throughput, PRB within 120 x `ISSUE_CYCLES` (at most 11,520) | 11,520 cycles at `ISSUE_CYCLES` 96 | run 6, bench | met |
| Bit-exact against the model | every output beat of 12 runs | run 6, bench and gatesim | met |
| Coverage 90% lines and branches | 99.9% lines, 99.7% branches | run 6, coverage | met |
| Mutants 85% of 30, 70% of 20 in control | 96.7%, 95% | run 6, mutants | met |
| DRC and LVS | no marker beyond the stock blocks' rules; LVS clean | run 6, drc and lvs | met |
| Equivalence of the routed netlist with the RTL | proved, scan held off | run 6, equiv and rtl; `make equiv-layout` | met |

The design is larger than the plan's estimate of 50,000 cells. `ISSUE_CYCLES`
is at 96, the end of its range that comes nearest (49,657 cells at
synthesis against 53,118 at 64), and the rest of the design is built once
at every interval. Registers are a quarter of the cells, and the kit's flops
have only an inverted output, so most registers also carry an inverter.

Sign-off's own `utilisation_pct` (44.9%) divides by the core's bounding box,
not by the L, so the 53% target is measured by the floorplan check.

## Known weaknesses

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
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC under `build/views` |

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
| `eco/` | The leakage-recovery ECO on the closed database |
| `checks/` | The project's own checks: scan shift simulation and Vt mix |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, arithmetic, units, design review, integration notes |
| `runs/` | The table of runs, a record of each run that decided something, report excerpts |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
