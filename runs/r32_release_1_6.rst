Run 32: release 1.6, clean rebuild of all nine configurations
=============================================================

``make signoff`` ran in a fresh clone of commit 11c55ae, with an empty
build folder and an empty home directory, from 14:54 to 18:53 on this
machine (238 minutes). It built the four layouts (the 1105.92 MHz L
with its recovery and release 1.3's metal-only ECO, the 1228.8 MHz grade,
the rectangular and the wide-RAM derivatives) three at a time, then ran
the nine whole sign-off runs one at a time with the release bars while the
own checks and release 1.3's DRC draws ran beside them, then the hand-off
views, and last the steps that read both. Its last line was ``make signoff: every step passed``. It took 28 minutes
more than the three and a half hours aimed at.

=================================  ============================  ======================================
Configuration                      Sign-off (``--release``)      Layout against the working build
=================================  ============================  ======================================
``lomnica_pucch``                  SIGNOFF PASS, 29 passed       6_final.def ef88c97c, as runs 17, 27
``lomnica_pucch_recovered``        SIGNOFF PASS, 30 passed       recovered.def 1b32da38, as runs 17, 27
``lomnica_pucch_r13``              SIGNOFF PASS, 30 passed       eco.def 3238cb7e, as runs 20, 27
``lomnica_pucch_fast``             SIGNOFF PASS, 29 passed       6_final.def 47376701, as runs 22, 27
``lomnica_pucch_fast_recovered``   SIGNOFF PASS, 30 passed       recovered.def 7f9cede2, as runs 22, 27
``lomnica_pucch_rect``             SIGNOFF PASS, 29 passed       6_final.def 256a9108, as runs 25, 27
``lomnica_pucch_rect_recovered``   SIGNOFF PASS, 30 passed       recovered.def 5ca18aaf, as runs 25, 27
``lomnica_pucch_wide``             SIGNOFF PASS, 29 passed       6_final.def 3b348694, as run 31
``lomnica_pucch_wide_recovered``   SIGNOFF PASS, 30 passed       recovered.def b1f7bff5, as run 31
=================================  ============================  ======================================

The lock was compared in every run, and each run's ``record`` check found
its 17 figures within bounds of ``runs/signoff.csv``. The layouts of
releases 1.2 to 1.5 came out byte for byte as released, and the wide-RAM
derivative's as in run 31.

Steps and times
---------------

=============================================  ===========  ==========================================
Phase                                          Wall time    Steps
=============================================  ===========  ==========================================
Shared inputs                                  0.3 min      kit Liberty, release 1.3's and the wide
                                                            derivative's patched copies, the L's
                                                            floorplan
Four layouts, three at a time (four threads    16 min       L to GDS, recovery and release 1.3's ECO
each)                                                       (14:54 to 15:10); grade and rectangle to
                                                            recovery, 5 min each; wide derivative,
                                                            4 min after them
Whole runs, then views                         222 min      nine runs of 22 to 24 min while the DRC
                                                            draws ran beside them and of 18 to 20 min
                                                            after; views and hand-off timing of five
                                                            layouts, 3 to 7 min each
Own checks beside them                         200 min      release 1.3's nine DRC draws (112 min, two
                                                            at a time on four cores each), then the
                                                            own checks of the nine configurations and
                                                            the derivative's checks of its RAM change
Last steps                                     0.4 min      release 1.3's DRC cover, both LEF
                                                            comparison tests
=============================================  ===========  ==========================================

The whole runs beside the DRC draws took 22 to 24 minutes, against 18 to
19 in run 27, and the draws themselves 112 minutes against 86. CI ran in
another clone of the same commit during the layouts only, and the cause of
the slower runs was not traced.

Own checks
----------

Every own check passed on every configuration: scan shift through all
eight chains, the reset simulation in four states, the floorplan and scan
check (on the rectangle with the band of the channel mouths printed as a
known exception, 64.1%; on the wide derivative with the box under its
channel at 57.3% and the die equal to release 1.2's floorplan), the model
check, the Vt mix, the equivalence checker's proofs of the routed and
recovered netlists (against release 1.3's RTL for the grade and the
rectangle, and against the wide derivative's own RTL), release 1.3's mask
comparison and DRC cover, the spare reports of the grade and both
derivatives, the SDC comparison of the grades and its test, the
rectangle's and the wide derivative's floorplan tests, the wrapper unit
benches (each merged wrapper against its pair, four seeds, and failing on
swapped halves), the bench in four states with RAMs that drive X when idle
(ten sets, every verdict as it must be), and the LEF comparisons with their
tests. The wide derivative's LEF has release 1.2's outline and all 810
pins equal.

CI (``.ci/run`` in a fresh clone of commit 11c55ae, empty home) passed in
935 s, with the wide derivative's synthesis, placement, floorplan check,
floorplan test and early sign-off in it, while this run's layouts were
being built. Excerpts of the wide derivative's runs are in
``signoff_wide.txt`` and ``signoff_wide_recovered.txt``.
