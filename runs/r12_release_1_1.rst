Run 12: release 1.1 signed off, before and after
================================================

The flow of run 11 was run from the placement of release 1.0, which it
leaves as it was, and both whole sign-off runs were made on the result in
the working checkout with ``--record``, which wrote the new figures to
``runs/signoff.csv``. The sign-off command refuses ``--record`` together
with ``--release``, so the release bars were applied in the clean rebuild
of run 13. Both runs ended in SIGNOFF PASS (closed: 28 passed, recovered:
29 passed, with the closed database frozen and 5,907 cells resized).

Before and after
----------------

Release 1.0 is run 9 and release 1.1 is run 12. Slack and power are
sign-off's. Power is at the workload at TT, and the clock share is
sign-off's ``clock_power_mw``. Leakage at SS (100 C) comes from
``make power-report`` (OpenSTA on OpenROAD's extraction), because sign-off
reports power at TT only. Tree figures are from ``make tree-report``, and
hold buffers are counted in the DEF.

==================================  ===================  ===================
Figure                              Release 1.0          Release 1.1
==================================  ===================  ===================
Hold buffers                        7,892                1,477
Placed cells                        62,071               55,230
Standard-cell area                  9,700.4 um2          9,159.0 um2
Tree cells (buffers and gates)      993 (909 and 84)     704 (620 and 84)
Clock wire                          28,879 um            28,184 um
Signal and clock wire               417,757 um           398,622 um
Latency at SS, min / mean / max     251.7 / 279.7 /      233.5 / 248.1 /
                                    326.7 ps             287.9 ps
Skew at SS                          75.0 ps              54.3 ps
Latency at FF, min / mean / max     153.3 / 169.2 /      142.3 / 153.0 /
                                    200.0 ps             174.6 ps
Skew at FF                          46.7 ps              32.3 ps
Closed: power, clock share          54.40 mW, 2.95 mW    54.13 mW, 2.85 mW
Closed: leakage at TT, at SS        1.074 mW, 1.373 mW   1.073 mW, 1.362 mW
Closed: setup at SS, at FF          +47.1 ps, +232.1 ps  +33.7 ps, +257.8 ps
Closed: hold at SS, at FF           +21.4 ps, +13.4 ps   +7.5 ps, +2.1 ps
Recovered: power, clock share       54.30 mW, 2.95 mW    54.03 mW, 2.85 mW
Recovered: leakage at TT, at SS     1.055 mW, 1.265 mW   1.053 mW, 1.247 mW
Recovered: setup at SS, at FF       +22.2 ps, +227.5 ps  +15.7 ps, +239.6 ps
Recovered: hold at SS, at FF        +21.3 ps, +13.4 ps   +7.5 ps, +2.1 ps
Recovered: RVT, LVT, SLVT           83.4, 15.7, 0.9%     83.1, 16.0, 0.9%
==================================  ===================  ===================

The RAMs' Liberty gives them 1.031 mW of the leakage at both corners, so
the standard cells' own leakage at SS fell from 0.234 to 0.216 mW after
recovery. Hold slack is now a few ps at FF, at the channel-estimate ports,
where release 1.0 held 13 ps: the repair no longer pads ends that meet
hold.

Hold buffers by class
---------------------

==========================  ===========  ===========
Class                       Release 1.0  Release 1.1
==========================  ===========  ===========
Margin alone                4,438        306
Input port at 0 ps          1,554        700
RAM input                   406          0
Scan shift (SI pin)         1,468        453
Far leaves                  26           18
Total                       7,892        1,477
==========================  ===========  ===========

The RAM class is gone because every RAM pin is now clocked 6 to 17 ps ahead
of the register mean at FF. Of the port class, 474 buffers serve the
channel-estimate registers of ``u_ce_ingest`` and 224 the RE registers.
Their capture clocks arrive 10 ps after the register mean at FF, and their
paths miss the 0 ps input minimum by 19 ps on average without the buffers.
Scan buffers follow the skew between neighbours on a chain. The whole
tables are in ``r12_hold_classes_1.1.txt`` and ``r12_tree_1.1_SS.txt``.

Aims
----

Hold buffers fell by 81%, past the aim of half. The tree's mean latency at
SS fell by 32 ps to 248 ps, against an aim of about 200 ps. What limits it
is the stage delay of the LVT tree: the clock enters at the middle of the
west edge, and the far corner of the lower leg lies about 340 um away along
the routing grid, so registers
sit 5 to 7 buffer levels down at about 40 ps a level at SS. An SLVT tree
reached 219 ps (trial G5 of run 11), at 0.17 mW more leakage at SS. A tree
nearer 200 ps would need a clock entry nearer the middle of the L, which
the integration notes fix on the west edge, or a hand-built trunk on the
upper metals, which was not tried.

Hand-off views
--------------

The views were rebuilt from the recovered layout of release 1.1. Read in
plain OpenSTA with the kit's Liberty, they give sign-off's functional slack
within 0.4 ps, where the port paths count from one reference pin for all
corners. In shift mode they read hold 17.3 ps kinder at SS than sign-off,
because the stock Liberty leaves the registers behind the clock gates
untimed there, as run 9 found.
