Run 23: release 1.4, clean rebuild of all five configurations
=============================================================

``make signoff`` ran in a fresh clone of commit 4b69cdf, with an empty
build folder and an empty home directory, from 04:39 to 07:21 on this
machine (162 minutes). It synthesized and laid out the 1105.92 MHz base,
ran its recovery ECO, release 1.3's metal-only ECO on it with the DRC seeds
over the change, and the 1228.8 MHz grade from synthesis to its recovery
ECO, with every sign-off run under the release bars, every own check and
the hand-off views of each. Its last line was ``make signoff: every step
passed``.

=================================  ============================  ======================================
Configuration                      Sign-off (``--release``)      Layout against the working build
=================================  ============================  ======================================
``lomnica_pucch``                  SIGNOFF PASS, 29 passed       6_final.def ef88c97c, as runs 17, 21
``lomnica_pucch_recovered``        SIGNOFF PASS, 30 passed       recovered.def 1b32da38, as runs 17, 21
``lomnica_pucch_r13``              SIGNOFF PASS, 30 passed       eco.def 3238cb7e, as runs 20, 21
``lomnica_pucch_fast``             SIGNOFF PASS, 29 passed       6_final.def 47376701, as run 22
``lomnica_pucch_fast_recovered``   SIGNOFF PASS, 30 passed       recovered.def 7f9cede2, as run 22
=================================  ============================  ======================================

The lock was compared in every run, and each run's ``record`` check found
its figures within 2% of ``runs/signoff.csv``. The own checks passed on
every configuration: scan shift through all eight chains, the reset
simulation in four states, the floorplan and scan check, the model check,
the Vt mix, the equivalence checker's proofs of the routed and recovered
netlists (against release 1.3's RTL for the grade), release 1.3's mask
comparison and DRC cover (all 36 windows over the change drawn by the whole
run and the nine seeds), the grade's spare report, the SDC comparison of
the grades and its test, and the LEF comparison and its test. The grade's
LEF has release 1.2's outline and all 810 pins, and its hand-off views read
within 1.2 ps of sign-off in functional mode (``r23_views_fast.txt``).
Excerpts of the grade's runs are in ``signoff_fast.txt`` and
``signoff_fast_recovered.txt``.

CI (``.ci/run`` in a fresh clone of the same commit, empty home) passed in
448 s, with the grade's placement and early sign-off in it.
