Run 25: the rectangular derivative, first layout and sign-off
=============================================================

Run 25 built the derivative (release 1.5) in the working checkout from the
flow of commit 07ae177: release 1.3's RTL synthesized at 904.22 ps, the
layout flow in the 3:2 rectangle (``make rect``), the recovery ECO (``make
rect-recover``), and the sign-off command's whole runs of both levels with
``--record``. The first layout closed, so no closure run followed it.

=================================  ============================  ==========================
Level                              Sign-off (``--record``)       Layout
=================================  ============================  ==========================
``lomnica_pucch_rect``             SIGNOFF PASS, 28 passed       6_final.def 256a9108
``lomnica_pucch_rect_recovered``   SIGNOFF PASS, 29 passed       recovered.def 5ca18aaf
=================================  ============================  ==========================

Closure
-------

The placement read +9.3 ps at SS (run 24). After the tree, the lanes'
broadcast operands were the worst ends (-24.0 ps, 70 ends), which the tree
stage's repair closed. The route stage handed the closure ECO +37.4 ps of
setup and -6.0 ps of hold at FF on sign-off's extraction with the
constraints read after it. The ECO added 488 hold buffers and left +31.1 ps
and +4.1 ps, and the detailed route ended with no violation. The global
router's last pass left 21 tracks over on 19 gcell edges, none short of
tracks.

==============================  ==========================  ==========================
Sign-off figure                 Closed                      Recovered
==============================  ==========================  ==========================
func setup SS / FF              +37.9 / +250.3 ps           +15.2 / +235.5 ps
func hold SS / FF               +13.7 / +4.1 ps             +13.7 / +4.1 ps
shift setup SS / FF             +586.2 / +753.6 ps          +586.2 / +753.6 ps
shift hold SS / FF              +13.7 / +4.1 ps             +13.7 / +4.1 ps
Vt mix (RVT, LVT, SLVT)         75.3%, 19.6%, 5.1%          83.9%, 15.3%, 0.8%
Power at the workload (TT)      54.23 mW                    54.12 mW
Leakage (TT, RAMs included)     1.076 mW                    1.053 mW
Static IR drop                  0.80% (5.6 mV)              0.80% (5.6 mV)
Wire length                     398,809 um                  398,809 um
Placed cells, cell area         56,256, 9,293.2 um2         56,256, 9,293.2 um2
==============================  ==========================  ==========================

The recovery swapped cells by slack only, so nothing was added, moved or
rerouted, and sign-off's frozen check passed with the closed database as
its start.

Own checks
----------

``make own-checks-rect`` and ``make own-checks-rect-recovered`` passed:
scan shift through all eight chains (500 bits each, chains of 1,844 or
1,845 flops and the ring chain of 263), the reset simulation in four
states, the floorplan and scan check, the model check, the Vt mix, the
spare report (50 islands, 1,200 cells, 2.13% of the placed cells, farthest
logic cell 24.0 um from an island, none within 3 um of an edge) and the
equivalence checker's proofs of the routed closed and recovered netlists
against release 1.3's RTL (EQUIVALENT, scan held off). The floorplan check
printed the band of the channel mouths at 64.1% as a known exception
(run 26).

Tree, hold and power
--------------------

From ``make tree-report hold-report power-report`` on the closed layout
(the derivative's build folder):

=====================================  ==========================  ==========================
Figure                                 Release 1.3 (run 16, 20)    Derivative
=====================================  ==========================  ==========================
Tree latency SS, min / mean / max      243.1 / 259.0 / 280.6 ps    220.4 / 233.4 / 247.1 ps
Skew SS, FF                            37.5, 23.6 ps               26.7, 23.7 ps
Mean latency FF                        161.8 ps                    145.1 ps
RAM clock pins from the mean, SS       -24.1 to +5.4 ps            -14.1 to -30.5 ps
Hold buffers (margin, ports, RAM       2,383 (571, 946, 23,        1,489 (406, 851, 0,
inputs, scan shift, far leaves)        842, 1)                     232, 0)
Cells' own leakage after recovery, SS  0.216 mW                    0.212 mW
=====================================  ==========================  ==========================

The tree is shallower because the clock enters just above the RE RAMs and
its farthest sink is 293.7 um from the pin, against 324.5 um in the L.
With less skew, 894 fewer hold buffers were needed, most of them on scan
shift paths.

Views
-----

``make views-rect`` wrote the hand-off views from the recovered layout.
The LEF holds every one of release 1.2's 810 pins with its name, layer and
shape, on the rectangle's edges (``r25_views_rect.txt``), and the views
timed in plain OpenSTA read within 0.7 ps of sign-off in functional mode.
