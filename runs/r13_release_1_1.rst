Run 13: release 1.1
===================

``make signoff`` ran in a fresh clone of commit dfde78d with an empty build
folder and an empty home directory, from 11:02 to 11:54 (51 minutes). Both
whole runs were made with ``--release`` and ended in SIGNOFF PASS, and
every own check passed. The clone stood beside the locked limits, so
``lock`` was compared this time, and ``record`` found every main figure
within 2% of the figures that run 12 wrote. The figures are those of run
12, and the closed and recovered DEFs are byte for byte those of run 12
(sha256 6f232129 and e0ca4fc3). The verdict lines of the log, with the two
equivalence verdicts shortened:

.. code-block:: text

   SIGNOFF PASS lomnica_pucch: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   scan-shift: PASS, 500 bits through each of 8 chains
   vt-mix: PASS
   XCHECK PASS: no control output unknown after both resets
   FLOORPLAN CHECK PASSED
   equivalence of build/flow/final.v with the RTL: EQUIVALENT (scan_en = 0)
   SIGNOFF PASS lomnica_pucch_recovered: 30 passed; not applicable:
   antenna, rebuilt, levels, faults
   scan-shift: PASS, 500 bits through each of 8 chains (recovered netlist)
   equivalence of build/eco/recovered.v with the RTL: EQUIVALENT (scan_en = 0)
   make signoff: every step passed

Nothing under ``tb/`` changed since release 1.0, and the die area stays at
44,789.76 um2 under its locked goal. The recovered Vt mix is 83.1% RVT,
16.0% LVT and 0.9% SLVT, and the closed design has 4.8% SLVT. Excerpts are
in ``signoff_closed.txt`` and ``signoff_recovered.txt``, and the pictures
in this folder are of this layout.

Hand-off views
--------------

The views were written from the recovered layout and timed in plain
OpenSTA with the kit's Liberty (``make handoff-timing``):

.. code-block:: text

   Mode   Corner Check   Hand-off (ps)  Sign-off (ps)  Difference
   func   SS     setup            15.7           15.7        -0.0
   func   SS     hold              7.2            7.5        -0.3
   func   FF     setup           239.4          239.6        -0.2
   func   FF     hold              1.7            2.1        -0.4
   shift  SS     setup           599.9          599.9        -0.0
   shift  SS     hold             24.8            7.5        17.3
   shift  FF     setup           757.1          757.1         0.0
   shift  FF     hold              2.4            2.1         0.3

The functional differences are on port paths, where the hand-off SDC
counts from one reference pin for all corners and sign-off from the pin
nearest each corner's mean. The shift hold at SS is the stock Liberty's
clock gate again (run 9): the worst path there ends at a ``u_ce_ingest``
capture register behind a gate, which the stock Liberty leaves untimed in
shift mode.

DRC over further windows
------------------------

The whole run drew 94 windows. Three more draws were run on the same
layout with ``--only drc`` and seeds 101, 202 and 303:

==========  =======  ===========  ==================  ==============
Draw        Windows  New windows  Beyond stock rules  Stock markers
==========  =======  ===========  ==================  ==============
run 13      94       94           0                   65,192
seed 101    94       58           0                   63,142
seed 202    94       25           0                   63,399
seed 303    94       22           0                   60,188
==========  =======  ===========  ==================  ==============

199 different windows of the 468 were drawn, and none had a marker
beyond the rules that stock blocks break too. The other windows of this
layout were not checked.

After the run
-------------

The closure ECO of this release times the router's extraction of the
filled layout, which the finish stage writes. A rule in ``flow/back.mk``
meant to put OpenROAD's extraction in that file never ran, because the file
was already there, and the ECO's comment said the opposite. Commit 467ba87
takes the rule out and corrects the comments. ``make gds recover`` with
that commit, from the placement of this run in a scratch build folder,
wrote closed and recovered DEFs identical to this run's (sha256 6f232129
and e0ca4fc3). The whole flow from the RTL and the sign-off runs were not
repeated for that commit.
