Run 31: the wide-RAM derivative, layouts and sign-off
=====================================================

Run 31 built the derivative (release 1.6) in the working checkout: the
derivative's RTL synthesized at 904.22 ps (49,397 cells), the layout flow
in the L with ``RAM_SET=wide`` (``make wide``), the recovery ECO (``make
wide-recover``), and the sign-off command's whole runs of both levels with
``--record``. It took three layouts. The flow of the third is commit
9030c52.

=========================================  ==========================================================
Layout                                     Outcome
=========================================  ==========================================================
1, floorplan of run 29 (channel reserve)   Closed in the flow (+14.7 ps, hold +4.7 ps at FF). Its whole
                                           run was stopped after 24 of its groups had passed, because
                                           the review (W1) traced the dense box under the channel to
                                           the reserve
2, no reserve in the wide channel          Closed (+23.2 ps, hold +4.7 ps at FF in the flow), but the
                                           LEF comparison failed: the supply pins stood 9 nm east of
                                           release 1.2's. Its whole run was stopped after 17 groups
3, strip edge on the L's 20 nm grid        SIGNOFF PASS on both levels, LEF equal to release 1.2's
=========================================  ==========================================================

The second layout's power grid centred the M7 and M9 pairs on the
``ce_ingest`` strip from the east bank's edge, which lies 18 nm east of
the L's east RAM because the bank's origin sits on the 48 nm track grid.
The grid now takes that edge down to the 20 nm grid where the L's lies
(``flow/pdn.tcl``), and the grids of releases 1.2 to 1.5 came out byte for
byte as before.

=================================  ============================  ==========================
Level                              Sign-off (``--record``)       Layout
=================================  ============================  ==========================
``lomnica_pucch_wide``             SIGNOFF PASS, 28 passed       6_final.def 3b348694
``lomnica_pucch_wide_recovered``   SIGNOFF PASS, 29 passed       recovered.def b1f7bff5
=================================  ============================  ==========================

Closure
-------

The placement read +13.6 ps at SS (run 30). After the tree the worst end
was ``u_ldl.u_mac.high_q[29]`` at -14.5 ps (42 ends), which the tree
stage's repair closed by sizing and threshold swaps to +27.4 ps. The
global route had no congested gcell edge, and its tightest spot was at the
west edge's pins (93%). The route stage handed the closure ECO +25.9 ps of
setup and -7.1 ps of hold at FF on sign-off's extraction with the
constraints read after it. The ECO added 578 hold buffers and its own
route took part of the margin back, and the detailed route ended with no
violation.

==============================  ==========================  ==========================
Sign-off figure                 Closed                      Recovered
==============================  ==========================  ==========================
func setup SS / FF              +26.9 / +262.9 ps           +15.4 / +234.2 ps
func hold SS / FF               +19.7 / +0.9 ps             +19.7 / +0.9 ps
shift setup SS / FF             +561.7 / +741.9 ps          +561.7 / +741.9 ps
shift hold SS / FF              +19.7 / +0.9 ps             +19.7 / +0.9 ps
Vt mix (RVT, LVT, SLVT)         73.6%, 20.3%, 6.2%          82.5%, 16.6%, 0.9%
Power at the workload (TT)      44.34 mW                    44.20 mW
Leakage (TT, RAMs included)     0.694 mW                    0.667 mW
Static IR drop                  0.62% (4.35 mV)             0.62% (4.35 mV)
Wire length                     356,165 um                  356,165 um
Placed cells, cell area         55,875, 9,273.6 um2         55,875, 9,273.6 um2
==============================  ==========================  ==========================

The worst hold end at FF is the input ``ce_tdata[174]`` into
``u_ce_ingest.wr_data[174]`` at +0.9 ps. The ECO repairs hold to 5 ps on
its timing of the routed layout, and its own route took 4 ps of that back
there, more than on the other layouts (0.9 ps on the rectangle). The
recovery swapped 6,916 cells by slack only, so nothing was added, moved or
rerouted, and sign-off's frozen check passed with the closed database as
its start.

Own checks
----------

``make own-checks-wide`` and ``make own-checks-wide-recovered`` passed:
scan shift through all eight chains (500 bits each), the reset simulation
in four states, the floorplan and scan check (the box under the wide
channel at 57.3%, the die equal to release 1.2's floorplan), the model
check, the Vt mix, the spare report (49 islands, 1,176 cells, 2.10% of
the placed cells, farthest logic cell 21.5 um from an island, none within
3 um of an edge) and the equivalence checker's proofs of the routed closed
and recovered netlists against the derivative's RTL (EQUIVALENT, scan held
off, five RAMs compared at their pins). ``make views-wide`` wrote the
views from the recovered layout, and its LEF has release 1.2's outline and
all 810 pins equal (``r31_views_wide.txt``).

Sign-off's DRC drew 94 windows in each run, 176 different ones of the
die's 468, with no marker beyond the rules that stock blocks break
(``r31_drc_windows.txt``). The other 292 windows were not checked. The two
mutants that survive are the two that survive on release 1.3.

Reports
-------

``make hold-report`` on the closed layout counts 1,586 hold buffers
(release 1.2: 2,383): 689 on input ports (515 on ``ce_*``), 416 margin
alone, 246 on RAM inputs and 235 on scan shift paths. Of the RAM inputs,
216 are on the reorder RAM's write word. Its clock pin sits 11.2 ps
ahead of the register mean at SS, but the skew from the registers that
drive the word into it is still +4.8 ps on average at FF, and the RAM asks
for more hold time than a register. ``make tree-report`` gives a mean
core-clock latency of 247.9 ps at SS (232.7 to 266.8 ps, skew 34.1 ps) and
154.6 ps at FF (skew 24.6 ps), with the five RAM clock pins 9.9 to 16.1 ps
ahead of the register mean at SS. ``make power-report`` gives 0.666 mW of
leakage at TT with the RAMs (0.644 mW of it the five RAMs) and 0.217 mW of
the cells' own at SS.
