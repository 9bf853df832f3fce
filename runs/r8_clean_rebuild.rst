Run 8: the whole sign-off from a clean checkout
===============================================

``make signoff`` ran in a fresh clone of commit 0a6868a, with an empty
build folder and an empty home directory, from 06:33 to 07:05 on this
machine (32 minutes). It synthesized the RTL, ran every layout stage to GDS,
ran the sign-off command's whole run of the closed design, the project's own
checks, the recovery ECO with its own whole run, and wrote the hand-off
views.

.. code-block:: text

   SIGNOFF PASS lomnica_pucch: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   scan-shift: PASS, 500 bits through each of 8 chains
   vt-mix: PASS
   XCHECK PASS: no control output unknown after both resets
   FLOORPLAN CHECK PASSED
   6 passed, 0 failed
   SIGNOFF PASS lomnica_pucch_recovered: 30 passed; not applicable:
   antenna, rebuilt, levels, faults
   make signoff: every step passed

Both whole runs also passed ``record``: every main figure lies within 2% of
``runs/signoff.csv``, which runs 6 and 7 wrote. So the committed files
rebuild the signed-off design with the same figures.
