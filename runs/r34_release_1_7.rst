Run 34: the low-power derivative, layouts and sign-off
======================================================

Run 34 built the derivative (release 1.7) in the working checkout: the
derivative's RTL synthesized at 904.22 ps (49,522 cells), the layout flow
in the L with the base's floorplan and pins (``make lp``), the recovery ECO
(``make lp-recover``), the sign-off command's whole runs of both levels
with ``--record``, every own check of both, the views and the power
breakdown against release 1.3's. It took two layouts. The flow of the
second is commit c304099.

=========================================  ==========================================================
Layout                                     Outcome
=========================================  ==========================================================
1, closure ECO of one round to 9 ps        SIGNOFF PASS on the closed level but for the record (28
                                           passed, no ``--record``), hold +2.2 ps at FF: the ECO's
                                           route took 7 of the 9 ps that its repair reached. Its
                                           recovered level's run was stopped
2, closure ECO of up to three rounds       SIGNOFF PASS on both levels with ``--record``, hold +8.1
                                           ps at FF
=========================================  ==========================================================

=================================  ============================  ==========================
Level                              Sign-off (--record)           Layout
=================================  ============================  ==========================
lomnica_pucch_lp                   SIGNOFF PASS, 28 passed       6_final.def d5b0faa1
lomnica_pucch_lp_recovered         SIGNOFF PASS, 29 passed       recovered.def 92d6b011
=================================  ============================  ==========================

Closure
-------

The placement read +12.5 ps at SS (run 33). The global route ended with 15
gcell edges over their derated capacity and none short of tracks, and the
detailed route with no violation. The route stage handed the closure ECO
+30.3 ps of setup and -11.1 ps of hold at FF, at
``u_ce_ingest.wr_data[54]``: the ingests' beat registers now sit behind a
gate, and their port paths start at 0 ps. The first round added 1,553 hold
buffers to reach +9.0 ps on its estimates, and its route left +2.6 ps on
the routed wires. The second round, timed on the routed wires, added 14
buffers, and the third found +9.09 ps and stopped. Sign-off reads +8.1 ps
at FF, at ``u_ce_ingest.wr_data[229]`` into ``u_ce_ram3``.

==============================  ==========================  ==========================
Sign-off figure                 Closed                      Recovered
==============================  ==========================  ==========================
func setup SS / FF              +30.4 / +214.8 ps           +15.4 / +212.2 ps
func hold SS / FF               +21.9 / +8.1 ps             +21.9 / +8.1 ps
shift setup SS / FF             +582.1 / +752.1 ps          +582.1 / +752.1 ps
shift hold SS / FF              +21.9 / +8.1 ps             +21.9 / +8.1 ps
Vt mix (RVT, LVT, SLVT)         75.7%, 19.2%, 5.2%          83.2%, 15.8%, 1.0%
Power at the workload (TT)      51.86 mW                    51.75 mW
Leakage (TT, RAMs included)     not taken                   1.053 mW
Cells' own leakage at SS        not taken                   0.223 mW
IR drop, VDD / VSS              0.78% / 0.87% (6.07 mV)     0.78% / 0.87% (6.07 mV)
Standard-cell area              9,395.9 um2                 9,395.9 um2
Routed wire                     412,290 um                  412,290 um
==============================  ==========================  ==========================

Power at the workload
---------------------

``make power-compare`` measured the recovered layout and release 1.3's by
the same scripts, each on the workload run of its own netlist
(``r34_lp_power.txt``, ``r34_power_lp_recovered.txt``, generated). The
target is met.

================  ============  ============  =======
Class (mW, TT)    Release 1.3   Release 1.7   Change
================  ============  ============  =======
Clock tree        2.962         2.209         -0.753
Clock gates       0.069         0.078         +0.008
Register clock    4.288         2.677         -1.610
Register data     2.612         2.344         -0.268
Combinational     5.119         5.161         +0.042
Standard cells    15.050        12.469        -2.581 (-17.1%)
RAM macros        24.833        24.833        0
================  ============  ============  =======

By change, the read registers saved 0.942 mW (their unit, from 1.207 to
0.265 mW), the ingests 0.832 mW (0.935 to 0.103 mW) and the clock root
0.839 mW (2.062 to 1.222 mW), against the plan's 0.88, 0.72 and 0.77 mW.
The lanes, the multipliers and the inversion drew 0.05 mW more, from their
own placement and the ECO's hold buffers. Registers clocked on every cycle
fell from 2,546 to 986. Sign-off's own power check reads 51.75 mW against
54.33 mW, the same 2.58 mW, since its RAM estimates are the same for both:
its clock, sequential and combinational groups, the standard cells, read
12.49 mW against 15.07 mW, also 17.1% below.

Cost
----

==========================================  ====================================  ====================================
Figure                                      Release 1.3                           Release 1.7
==========================================  ====================================  ====================================
Registers, clock gates                      13,173, 84                            13,181, 97
Hold buffers: all (margin, ports, RAM       2,383 (571, 946, 23, 842, 1)          2,848 (1,238, 995, 19, 595, 1)
inputs, scan shift, far leaves)
Tree latency at SS, min / mean / max, skew  243.1 / 259.0 / 280.6 ps, 37.5 ps     241.6 / 254.8 / 274.0 ps, 32.5 ps
Tree at FF, mean, skew                      161.8 ps, 23.6 ps                     158.8 ps, 25.0 ps
Tree cells, clock wire                      not recorded                          657 buffers, 97 gates, 29,846 um
Setup at SS: inputs, outputs, RAM reads,    +51.0, +67.9, +570.5, +323.5 ps       +24.6, +46.7, +566.9, +317.3 ps
RAM writes
Setup at SS: lanes, apply, LDL^H,           +15.3, +15.3, +16.1, +18.8, +15.6 ps  +15.9, +18.1, +19.1, +21.0, +15.4 ps
normalizer, IDFT
Hold at FF: inputs, RAM writes, worst       +5.2, +3.2, +2.9 ps                   +7.5, +8.1, +8.9 ps
register group
Standard-cell area                          9,408.6 um2                           9,395.9 um2
Routed wire                                 406,728 um                            412,290 um
==========================================  ====================================  ====================================

The gates cost little in area: the beat registers lost their multiplexers
(170 fewer cells in synthesis), and 13 gates and 8 registers came in. They
cost hold and input setup. The ingests' beat registers are behind a gate,
so their port paths need hold delay from 0 ps against a clock that arrives
later than the ungated one did, and the ECO's margin of 9 ps brings 1,238
margin buffers against 571. The same buffers take the inputs' setup at SS
from +51.0 to +24.6 ps, still met. The always-clocked tree shrank, and the
skew at SS with it.

What was not run or not checked
-------------------------------

The clean rebuild of all eleven configurations from one commit has not
been run, so these figures stand in the working build only. The closed
level's cells draw 12.579 mW at the workload by the same breakdown
(``r34_power_lp_closed.txt``), before recovery's threshold swaps. Sign-off's
DRC drew 94 of the 468 windows in each of the two runs, and no further
seeds were drawn for this derivative. The lockstep testbench holds
``test_mode`` and ``scan_en`` at 0, so scan shift through the new gates is
covered by the scan-shift check on the netlists and by sign-off's shift
mode timing, not by comparison with release 1.3.

Measurement for the clean rebuild
---------------------------------

A whole run of the recovered level with 14 cores, alone on the machine
(``signoff run signoff/lomnica_pucch_lp_recovered.toml -j 14 --out
build/so/measure_lp_rec`` under ``/usr/bin/time -v``), ended in SIGNOFF PASS
with 30 passed, its record within bounds, in 23.0 minutes of wall time,
12.25 cores on average and 9.1 GB in its largest process. Its power check
ended at 890 s, as in the record run with 7 cores beside other work (894
s), since the workload simulation and gate-level runs are single chains.
Eleven whole runs one after another need about 4.2 hours on their own.

