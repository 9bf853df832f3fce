Run 36: release 1.7, clean rebuild of all eleven configurations
===============================================================

``make signoff`` ran in a fresh clone of commit 46ad6ec, with an empty
build folder and an empty home directory, from 00:14 to 05:54 on this
machine (340 minutes). It built the six layouts (the 1105.92 MHz L with
its recovery and release 1.3's metal-only ECO, the 1228.8 MHz grade, the
rectangular, wide-RAM and low-power derivatives) three at a time, then ran
three lanes side by side: the eleven whole sign-off runs one at a time
with the release bars; release 1.3's DRC draws followed by the own checks;
and the hand-off views, each waiting for the whole run that its timing
comparison reads. Last came the steps that read several levels. Its last
line was ``make signoff: every step passed``. It took 100 minutes more than the four hours aimed
at.

=================================  ============================  ======================================
Configuration                      Sign-off (``--release``)      Layout against the working build
=================================  ============================  ======================================
``lomnica_pucch``                  SIGNOFF PASS, 29 passed       6_final.def ef88c97c, as runs 17, 32
``lomnica_pucch_recovered``        SIGNOFF PASS, 30 passed       recovered.def 1b32da38, as runs 17, 32
``lomnica_pucch_r13``              SIGNOFF PASS, 30 passed       eco.def 3238cb7e, as runs 20, 32
``lomnica_pucch_fast``             SIGNOFF PASS, 29 passed       6_final.def 47376701, as runs 22, 32
``lomnica_pucch_fast_recovered``   SIGNOFF PASS, 30 passed       recovered.def 7f9cede2, as runs 22, 32
``lomnica_pucch_rect``             SIGNOFF PASS, 29 passed       6_final.def 256a9108, as runs 25, 32
``lomnica_pucch_rect_recovered``   SIGNOFF PASS, 30 passed       recovered.def 5ca18aaf, as runs 25, 32
``lomnica_pucch_wide``             SIGNOFF PASS, 29 passed       6_final.def 3b348694, as runs 31, 32
``lomnica_pucch_wide_recovered``   SIGNOFF PASS, 30 passed       recovered.def b1f7bff5, as runs 31, 32
``lomnica_pucch_lp``               SIGNOFF PASS, 29 passed       6_final.def d5b0faa1, as run 34
``lomnica_pucch_lp_recovered``     SIGNOFF PASS, 30 passed       recovered.def 92d6b011, as run 34
=================================  ============================  ======================================

The lock was compared in every run, and each run's ``record`` check found
its figures within bounds of ``runs/signoff.csv``. The layouts of releases
1.2 to 1.6 came out byte for byte as released (sha256 of each DEF, first
eight digits), and the low-power derivative's as in run 34, so the figures
of run 34 stand for release 1.7 and the README names both runs.

Steps and times
---------------

Each step's line in the log gives its wall time, its mean cores (processor
time over wall time, its child processes included) and the peak memory of
its largest process; the machine has 15 cores and 47 GB. A sampler of the
load average, once a minute, ran beside it.

=============================================  ===========  ==========================================
Phase                                          Wall time    Steps
=============================================  ===========  ==========================================
Shared inputs                                  0.5 min      kit Liberty, the three patched copies of
                                                            release 1.3's RTL, the L's floorplan
Six layouts, three at a time (four threads     18 min       L to GDS, recovery and release 1.3's ECO
each)                                                       (00:15 to 00:32, the ECO 12.6 min at 1.1
                                                            cores); grade, rectangle, wide and
                                                            low-power derivatives to recovery, 5.6 to
                                                            6.0 min each at 1.7 to 1.8 cores, 1.9 GB
Whole runs                                     283 min      four runs of 29 to 30 min (8.9 to 9.5
                                                            cores, 7.2 to 8.4 GB) beside the DRC
                                                            draws, one of 26 min that they left
                                                            half-way, then six runs of 20 to 25 min
                                                            (10.4 to 12.7 cores, 6.8 to 9.7 GB)
                                                            beside one own check and one view step
Own checks beside them                         322 min      release 1.3's nine DRC draws (144 min,
                                                            two at a time on four cores each, 4.9
                                                            cores mean), then the own checks of the
                                                            eleven configurations (about one core
                                                            each) and the derivatives' own tests
Hand-off views beside them                     147 min      from 02:57, when the draws and the
                                                            recovered L's run had ended: views and
                                                            hand-off timing of six layouts, 4 to 12
                                                            min each (70 min in all) at 0.8 to 1.2
                                                            cores, up to 2.6 GB
Last steps                                     0.6 min      release 1.3's DRC cover, both LEF
                                                            comparison tests
=============================================  ===========  ==========================================

Why it took longer than four hours
----------------------------------

A whole run alone on the machine takes 20 to 23 minutes at about 12
cores (23.0 minutes, 12.3 cores, for the low-power derivative at 14
threads). Eleven of them one at a time need about 4.2 hours before the
layouts, so the aim was out of reach by that alone once whole runs go one
at a time. What made it worse is the DRC draws: from 00:32 to 02:57 the
load average stood at 20.5 on 15 cores (98 samples), the draws got 4.9
cores for their two four-core seeds and took 144 minutes (112 in run 32,
86 in run 27), and the four whole runs beside them got 8.9 to 9.5 cores
and took 29 to 30 minutes (22 to 24 in run 32). The slower runs of run 32
came from the same cause: two four-core draws beside a whole run that
wants about twelve cores oversubscribe the machine, and the draws'
share falls further with each release that adds checks beside them. The
views, moved out of the whole runs' lane into one of their own, ran at
under one core beside the runs and took nothing from the end of the
schedule.

The own checks' lane ended last, at 05:54, 39 minutes after the last
whole run (05:15) and 30 after the last view step. After the draws it
held 177 minutes of checks one after another at one to two cores each,
and the low-power derivative's came last: its recovered level's checks
took 37 minutes, with the two workload simulations and breakdowns of the
power comparison, and the power scripts' tests 15 minutes. So the
schedule lost its four hours three ways: the whole runs' own 4.2 hours,
the draws beside them (about 35 minutes more over four runs), and a
checks lane that held more than the runs' shadow; the own checks could run
two at a time, since each takes about one core.

Own checks
----------

Every own check passed on every configuration: scan shift through all
eight chains, the reset simulation in four states, the floorplan and scan
check (on the rectangle with the band of the channel mouths printed as a
known exception; on the wide and low-power derivatives with the die equal
to release 1.2's floorplan), the model check, the Vt mix, the equivalence
checker's proofs of the routed and recovered netlists (against release
1.3's RTL for the grade and the rectangle, and against each derivative's
own RTL for the wide-RAM and low-power derivatives), release 1.3's mask
comparison and DRC cover, the spare reports of the grade and the three
derivatives, the SDC comparison of the grades and its test, the
rectangle's and the wide derivative's floorplan tests, the wrapper unit
benches and the bench in four states with RAMs that drive X when idle,
the low-power derivative's power comparison against release 1.3 on the
recovered layouts (both breakdowns rebuilt from the simulator's workload
runs: cells 15.050 and 12.469 mW, 17.1% below), the lockstep bench of
release 1.3 and the derivative side by side on every output and cycle (16
runs) and its run on a changed enable, which failed as it must, the tests
of the power scripts (each seen to fail on a missing activity file and on
too many nets without activity), the issue profiles of both RTLs, and the
LEF comparisons with their tests. The low-power derivative's LEF has
release 1.2's outline and all 810 pins equal.

CI (``.ci/run``) is not part of this run; it passed last on commit
006c09b in 1,226 s, with the low-power derivative's placement, floorplan
check, lockstep runs and early sign-off in it.
Excerpts of the low-power derivative's release runs are in
``signoff_lp.txt`` and ``signoff_lp_recovered.txt``.
