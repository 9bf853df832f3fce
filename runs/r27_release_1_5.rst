Run 27: release 1.5, clean rebuild of all seven configurations
==============================================================

``make signoff`` ran in a fresh clone of commit 14f80f7, with an empty
build folder and an empty home directory, from 09:21 to 11:56 on this
machine (154 minutes). It built the three layouts side by side (the
1105.92 MHz L with its recovery and release 1.3's metal-only ECO, the
1228.8 MHz grade, the rectangular derivative), then ran the seven whole
sign-off runs one at a time with the release bars while the own checks and
release 1.3's DRC draws ran beside them, then the hand-off views, and last
the steps that read both. Its last line was ``make signoff: every step
passed``.

=================================  ============================  ======================================
Configuration                      Sign-off (``--release``)      Layout against the working build
=================================  ============================  ======================================
``lomnica_pucch``                  SIGNOFF PASS, 29 passed       6_final.def ef88c97c, as runs 17, 23
``lomnica_pucch_recovered``        SIGNOFF PASS, 30 passed       recovered.def 1b32da38, as runs 17, 23
``lomnica_pucch_r13``              SIGNOFF PASS, 30 passed       eco.def 3238cb7e, as runs 20, 23
``lomnica_pucch_fast``             SIGNOFF PASS, 29 passed       6_final.def 47376701, as runs 22, 23
``lomnica_pucch_fast_recovered``   SIGNOFF PASS, 30 passed       recovered.def 7f9cede2, as runs 22, 23
``lomnica_pucch_rect``             SIGNOFF PASS, 29 passed       6_final.def 256a9108, as run 25
``lomnica_pucch_rect_recovered``   SIGNOFF PASS, 30 passed       recovered.def 5ca18aaf, as run 25
=================================  ============================  ======================================

The lock was compared in every run, and each run's ``record`` check found
its figures within 2% of ``runs/signoff.csv``. The L's layouts of releases
1.2, 1.3 and 1.4 came out byte for byte as released.

Steps and times
---------------

=============================================  ===========  ==========================================
Phase                                          Wall time    Steps
=============================================  ===========  ==========================================
Shared inputs                                  0.3 min      kit Liberty, release 1.3's patched copy,
                                                            the L's floorplan
Three layouts side by side (four threads       12 min       L to GDS, recovery and release 1.3's ECO
each)                                                       (the longest, 9:21 to 9:33); grade and
                                                            derivative to recovery, 4 min each
Whole runs, then views                         142 min      seven runs of 13 to 19 min; views and
                                                            hand-off timing of four layouts, 4 to 6
                                                            min each
Own checks beside them                         132 min      release 1.3's nine DRC draws (86 min, two
                                                            at a time on four cores each), then the
                                                            own checks of the seven configurations
Last steps                                     0.4 min      release 1.3's DRC cover (36 of 36
                                                            windows), both LEF comparison tests
=============================================  ===========  ==========================================

The L's whole runs took 18 to 19 minutes each while release 1.3's DRC
draws ran beside them, and the derivative's 13, once only the own checks
did. Alone, the derivative's closed run took 16 minutes in run 25.

Own checks
----------

Every own check passed on every configuration: scan shift through all
eight chains, the reset simulation in four states, the floorplan and scan
check (on the rectangle with the band of the channel mouths printed as a
known exception, 64.1%), the model check, the Vt mix, the equivalence
checker's proofs of the routed and recovered netlists (against release
1.3's RTL for the grade and the derivative), release 1.3's mask comparison
and DRC cover, the spare reports of the grade and the derivative, the SDC
comparison of the grades and its test, the rectangle's floorplan test, and
both LEF comparisons with their tests. The derivative's LEF holds every one
of release 1.2's 810 pins with its name, layer and shape, and its views
read within 0.7 ps of sign-off in functional mode.

CI (``.ci/run`` in a fresh clone of the same commit, empty home) passed in
602 s, with the derivative's synthesis, placement, floorplan check and
early sign-off in it, while this run's layouts were being built.
Excerpts of the derivative's runs are in ``signoff_rect.txt`` and
``signoff_rect_recovered.txt``.
