Run 21: release 1.3 from a clean checkout
=========================================

``make signoff`` ran in a fresh clone of commit 60ac44b, with an empty
build folder and an empty HOME. It rebuilt release 1.2 from the RTL and
then release 1.3 on it. Before its last step, ``r13-drc-cover``, the clone
was moved to commit e02496c, which changes only the list of DRC seeds
(``eco/r13/drc_seeds.txt``) and two run records; nothing that the earlier
steps read. After it, the clone was moved to commit 2af747d, which adds
seed 525 to the list and corrects two things of the step itself: the cover
report stopped on a window file of seed 525 whose few vias sit on a window
edge (such a file now counts as drawing nothing), and the step ran the
stand-in deck even with no window undrawn. ``make r13-drc-cover`` ran again
in the same build: it ran seed 525 alone, the others being built, and
judged all nine. The whole took 165 minutes, slowed by DRC seed draws of run 20 that ran
on the same machine until the clone reached its release 1.3 steps.

==============================  ======================================================
Step                            Result
==============================  ======================================================
``signoff-closed``              SIGNOFF PASS ``lomnica_pucch``: 29 passed
``own-checks``                  scan shift, Vt mix, four-state reset, floorplan, model
                                check, equivalence checker EQUIVALENT: all passed
``signoff-recovered``           SIGNOFF PASS ``lomnica_pucch_recovered``: 30 passed
``own-checks-recovered``        scan shift, Vt mix, equivalence checker EQUIVALENT:
                                passed
``views``, ``handoff-timing``   written, functional mode within 0.6 ps of sign-off
``r13``                         37 gates and one flop on 38 spares (second mapping
                                round), 0 rule violations around 72 rerouted nets,
                                recheck 0 changed registers, equivalence checker
                                EQUIVALENT, spare report passed, masks V5 to M9
                                unchanged
``signoff-r13``                 SIGNOFF PASS ``lomnica_pucch_r13``: 30 passed, record
                                within its bounds of run 20's figures
``own-checks-r13``              scan shift (chain 7: 263 flops, odd) and mask
                                comparison: passed
``views-r13``                   written and timed; the LEF equals release 1.2's, its
                                header comment aside
``r13-drc-cover``               the eight seeds passed, and with the whole run drew 35
                                of the 36 windows over the change, the same as in run
                                20; window 18,2 undrawn, the flow's deck on clips added
                                no marker there (failed)
==============================  ======================================================

The recovered DEF of release 1.2 came out byte for byte as in run 17
(sha256 1b32da38...), and the release 1.3 DEF as in run 20 (sha256
3238cb7e...), so the figures of run 20 stand for this run too.

``make signoff`` thus ended failed on its last step alone, on the one
window that no sign-off draw had reached. At commit 2af747d that step
passed: the nine seeds passed, and with the whole run they drew all
36 windows over the change (``runs/r21_drc_windows.txt``).

CI (``.ci/run``, ``make test``) passed in fresh clones of commits fb23acc
and 6a887e3, each with an empty HOME and an empty environment besides PATH,
in 5.0 minutes.
