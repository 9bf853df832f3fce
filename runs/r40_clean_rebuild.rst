Run 40: clean rebuild of all eleven levels after the pivot clamp's change
=========================================================================

``make signoff`` ran in a fresh clone of commit c6e3b8c, with an empty
build folder and an empty home directory, from 19:42 to 22:38 on this
machine (175 minutes). It built the six layouts, ran the eleven whole
sign-off runs one at a time with the release bars beside release 1.3's DRC
draws, the own checks and the hand-off views, and last the steps that read
several levels. Its last line was ``make signoff: every step passed``.

=================================  ============================  ==================================
Configuration                      Sign-off (``--release``)      Layout (sha256, first 8 digits)
=================================  ============================  ==================================
``lomnica_pucch``                  SIGNOFF PASS, 29 passed       6_final.def 1fecd934, as run 37
``lomnica_pucch_recovered``        SIGNOFF PASS, 30 passed       recovered.def d62fdc15, as run 37
``lomnica_pucch_r13``              SIGNOFF PASS, 30 passed       eco.def cba5079b, as run 37
``lomnica_pucch_fast``             SIGNOFF PASS, 29 passed       6_final.def 07628e28, as run 37
``lomnica_pucch_fast_recovered``   SIGNOFF PASS, 30 passed       recovered.def ac3cc040, as run 37
``lomnica_pucch_rect``             SIGNOFF PASS, 29 passed       6_final.def 588e7903, as run 37
``lomnica_pucch_rect_recovered``   SIGNOFF PASS, 30 passed       recovered.def 6ed68938, as run 37
``lomnica_pucch_wide``             SIGNOFF PASS, 29 passed       6_final.def 37608ac9, as run 37
``lomnica_pucch_wide_recovered``   SIGNOFF PASS, 30 passed       recovered.def e390ea7a, as run 37
``lomnica_pucch_lp``               SIGNOFF PASS, 29 passed       6_final.def 20998b05, as run 37
``lomnica_pucch_lp_recovered``     SIGNOFF PASS, 30 passed       recovered.def 0acb8409, as run 37
=================================  ============================  ==================================

The lock was compared in every run, and each run's ``record`` check found
its figures within bounds of ``runs/signoff.csv``. Every figure of the
eleven reports equals run 37's (compared figure by figure, the checks'
times aside), so the README and the release page, which give run 37's
figures, stand for this run too. Release 1.3's DRC draws, with its whole
run, drew 222 of the 468 windows and every one of the 30 that its change
touches (``make r13-drc-cover`` passed); every own check and every view
step passed.

Steps and times
---------------

=============================================  ===========  ==========================================
Phase                                          Wall time    Steps
=============================================  ===========  ==========================================
Shared inputs                                  0.2 min      kit Liberty, the patched copies, floorplan
Six layouts, three at a time                   10 min       19:42 to 19:52; release 1.3's ECO last
                                                            (444 s)
Whole runs, one at a time                      162 min      19:52 to 22:34, 700 to 1,031 s each at
                                                            8.7 to 12.2 cores
Release 1.3's DRC draws beside them            46 min       five seeds, two at a time on four cores
Own checks beside them                         88 min       20:38 to 22:06, one at a time; the
                                                            low-power recovered level's 34 min
Hand-off views                                 116 min      20:38 to 22:38, each after its whole run
Last steps                                     0.2 min      DRC cover, LEF comparison tests
=============================================  ===========  ==========================================

A sampler of the load average, once a minute, read over 15 (the machine's
cores) in 107 of the 183 minutes, up to 24.8: a whole run at about 12
cores with the two DRC draws of four cores each beside it in the first
hour, and for its first half hour the cause reports of run 39 in the
working build as well. Peak memory in use was 23 GB of 47.
