Run 16: release 1.2 with spare cells, before and after
======================================================

The placement stage of release 1.2 fixes 52 islands of 24 spare cells
before global placement (run 14), and every later stage ran as in release
1.1. Both whole sign-off runs were made on the result in the working
checkout with ``--record``, which wrote the new figures to
``runs/signoff.csv``: closed 28 passed, recovered 29 passed, with the
closed database frozen and 5,658 cells resized. A closed run before the
record failed only its ``record`` check, on a standard-cell area 2.7% above
release 1.1's. The release bars were then applied in the clean rebuild of
run 17.

Nothing in the sign-off configurations changed for the spares. The
``equiv``, ``rtl``, ``structure`` and ``crossings`` checks take the tied
spares and the unread spare flops as they are.

Before and after
----------------

Release 1.1 is run 12 and release 1.2 is run 16. Slack and power are
sign-off's, power at the workload at TT with sign-off's ``clock_power_mw``
as the clock share. Leakage comes from ``make power-report`` (OpenSTA on
OpenROAD's extraction) at TT and at SS (100 C), the tree from
``make tree-report`` and hold buffers from ``make hold-report``.
Utilization is standard cells and RAMs over the 34,903 um2 of the L core.

==================================  ===================  ===================
Figure                              Release 1.1          Release 1.2
==================================  ===================  ===================
Placed cells                        55,230               57,193
Spare cells, islands                0                    1,248, 52
Spare cell area                     0                    128.1 um2
Standard-cell area                  9,159.0 um2          9,408.6 um2
Utilization of the L, final         54.4%                55.1%
Utilization after placement         54.2%                54.6%
Hold buffers                        1,477                2,383
Signal and clock wire               398,622 um           405,443 um
Latency at SS, min / mean / max     233.5 / 248.1 /      243.1 / 259.0 /
                                    287.9 ps             280.6 ps
Skew at SS                          54.3 ps              37.5 ps
Closed: power, clock share          54.13 mW, 2.85 mW    54.45 mW, 3.03 mW
Closed: leakage at TT, at SS        1.073 mW, 1.362 mW   1.072 mW, 1.373 mW
Closed: setup at SS, at FF          +33.7 ps, +257.8 ps  +36.9 ps, +255.0 ps
Closed: hold at SS, at FF           +7.5 ps, +2.1 ps     +18.1 ps, +2.9 ps
Closed: RVT, LVT, SLVT              75.1, 20.0, 4.8%     75.5, 19.8, 4.8%
Recovered: power, clock share       54.03 mW, 2.85 mW    54.33 mW, 3.03 mW
Recovered: leakage at TT, at SS     1.053 mW, 1.247 mW   1.051 mW, 1.247 mW
Recovered: setup at SS, at FF       +15.7 ps, +239.6 ps  +15.3 ps, +238.1 ps
Recovered: hold at SS, at FF        +7.5 ps, +2.1 ps     +17.8 ps, +2.9 ps
Recovered: RVT, LVT, SLVT           83.1, 16.0, 0.9%     82.3, 17.2, 0.5%
==================================  ===================  ===================

The spares add 0.3 mW at TT: their leakage is small (they are mostly RVT
and their inputs are tied), and most of the rise is the clock of the 52
spare flops and of the longer tree. The RAMs' Liberty gives them 1.031 mW
of the leakage at both corners.

Hold buffers by class
---------------------

==========================  ===========  ===========
Class                       Release 1.1  Release 1.2
==========================  ===========  ===========
Margin alone                306          571
Input port at 0 ps          700          946
RAM input                   0            23
Scan shift (SI)             453          842
Far leaves                  18           1
Total                       1,477        2,383
==========================  ===========  ===========

The tree's skew fell, but the hold repair grew in every class but the far
leaves, at every stage: 1,492 buffers at the tree stage (925 in release
1.1), 359 on global routes (176) and 532 in the closure ECO (376). The
islands move logic around them in the dense lower leg. The cause was not
traced further in this release.
