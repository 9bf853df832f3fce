Run 9: release 1.0
==================

``make signoff`` ran in a fresh clone of commit 49c1570 with an empty build
folder and an empty home directory, from 08:56 to 09:51 (55 minutes). Both
whole runs were made with ``--release``, so nothing could be left open, and
both ended in SIGNOFF PASS. Every own check passed, the equivalence proofs
of the routed and the recovered netlists against the RTL included. The
verdict lines of the log, with the two equivalence verdicts shortened:

.. code-block:: text

   SIGNOFF PASS lomnica_pucch: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   scan-shift: PASS, 500 bits through each of 8 chains
   vt-mix: PASS
   XCHECK PASS: no control output unknown after both resets
   FLOORPLAN CHECK PASSED
   equivalence of build/flow/final.v with the RTL: EQUIVALENT (scan_en = 0)
   SIGNOFF PASS lomnica_pucch_recovered: 29 passed; not applicable: lock,
   antenna, rebuilt, levels, faults
   scan-shift: PASS, 500 bits through each of 8 chains (recovered netlist)
   equivalence of build/eco/recovered.v with the RTL: EQUIVALENT (scan_en = 0)
   make signoff: every step passed

The clone stood in a folder with no locked limits beside it, so ``lock``
had nothing to compare there. The same command on the working checkout,
``signoff run signoff/lomnica_pucch.toml --only lock``, passed 3 of 3
items. The new ``die_area_um2`` goal (at most 44,789.8 um2) passed in
``goals`` with 44,790 (the bounding box is 44,789.76 um2), and ``record``
found every main figure within 2% of ``runs/signoff.csv``. The layout is
the one of runs 6 and 7: the DEFs of the closed and the recovered layout
are byte for byte those of the working build (sha256 295855b7 and
99a915cb). Excerpts of this run are ``signoff_closed.txt`` and
``signoff_recovered.txt`` as committed in ccba99d.

Hand-off constraints
--------------------

The hand-off SDC names the register nearest the mean clock arrival at all
three corners (``u_ldl.u_recip.out_p[2]`` for ``core_clk``,
``u_ring.in_entry[46]`` for ``ring_clk``) as the reference pin of every
port budget, so it needs no sign-off helper. ``make handoff-timing`` read
the hand-off netlist, SPEF and SDC in plain OpenSTA with only the kit's
Liberty, one mode and corner a session:

.. code-block:: text

   Mode   Corner Check   Hand-off (ps)  Sign-off (ps)  Difference
   func   SS     setup            22.2           22.2        -0.0
   func   SS     hold             21.3           21.3        -0.0
   func   FF     setup           227.2          227.5        -0.3
   func   FF     hold             13.4           13.4        -0.0
   shift  SS     setup           620.0          620.0         0.0
   shift  SS     hold             40.7           21.3        19.4
   shift  FF     setup           764.9          764.9         0.0
   shift  FF     hold             13.5           13.4         0.1

The 0.3 ps at FF setup is the reference pin. Sign-off takes the register
nearest each corner's own mean, and the hand-off SDC one register for all
corners, whose FF arrival lies 0.3 ps from the FF mean. The worst path
there is a port path (``re_tuser[0]``).

The 19.4 ps of shift hold at SS is the kit's Liberty. Its clock gate has
its clock arcs only under ``when`` conditions, and with ``test_mode``
holding SE at 1 in shift mode OpenSTA passes no edge through the gate, so
the registers behind the gates go untimed and the worst path
(``u_lanes.g_lane[2].u_lane.b_im[1]``, behind a gate) is not seen. Sign-off
times those registers. With the ``when`` lines taken out of a scratch copy
of the SEQ Liberty, the same session read 21.3 ps, as sign-off does. The
integration notes tell a chip team about it.

The first trial used the router's own extraction for the hand-off SPEF,
and read 5.6 ps less setup and 4.5 ps more hold slack at SS than sign-off
(one net, ``ce_tdata[100]``, had 3.40 fF against sign-off's 3.15 fF). On
sign-off's SPEF the session gave sign-off's figures exactly, so the
hand-off SPEF is now extracted by OpenROAD with the kit's via resistances.
The Liberty views are written from the hand-off SDC, without the helper.

DRC over further windows
------------------------

The whole run's ``drc`` checks 94 of the die's 468 windows. It was run
alone on the recovered layout (``--only drc``, each with its own
``--out``) with the default draw and five seeds. ``flow/drc_windows.py``
tells windows apart by the shapes each one holds:

==========  =======  ===========  ==================  ==============
Draw        Windows  New windows  Beyond stock rules  Stock markers
==========  =======  ===========  ==================  ==============
default     94       94           0                   64,997
seed 101    94       58           0                   63,762
seed 202    94       24           0                   65,148
seed 303    94       20           0                   61,514
seed 404    94       23           0                   63,106
seed 505    94       10           0                   62,598
==========  =======  ===========  ==================  ==============

229 different windows of the 468 were drawn in all, and none had a marker
beyond the 15 rules that stock blocks break too (GATE, LIG, M1.S.2, M4.S.3
to S.5, M5.S.5, the select widths, V0.S.1 and the AUX via rules). The
other 239 windows were not checked. The draws overlap more with each seed,
so more seeds add few new windows.
