Run 19: release 1.3 from a clean checkout
=========================================

``make signoff`` ran in a fresh clone of commit 2924a8a, with an empty
build folder and an empty HOME, in 88 minutes. It rebuilt release 1.2 from
the RTL and then release 1.3 on it, and ended with two of its steps failed:
``views-r13`` and ``r13-drc-cover``. Every sign-off run passed with the
release bars.

==============================  ======================================================
Step                            Result
==============================  ======================================================
``signoff-closed``              SIGNOFF PASS ``lomnica_pucch``: 29 passed
``own-checks``                  scan shift, Vt mix, four-state reset, floorplan, model
                                check, equivalence checker EQUIVALENT: all passed
``signoff-recovered``           SIGNOFF PASS ``lomnica_pucch_recovered``: 30 passed
``own-checks-recovered``        scan shift, equivalence checker EQUIVALENT: passed
``views``, ``handoff-timing``    written, functional mode within 0.6 ps of sign-off
``r13``                         38 gates and one flop on 39 spares, 0 rule violations
                                around 70 rerouted nets, recheck 0 changed registers,
                                equivalence checker EQUIVALENT, spare report passed,
                                masks V5 to M9 unchanged
``signoff-r13``                 SIGNOFF PASS ``lomnica_pucch_r13``: 30 passed, record
                                within 2% of run 18 (``runs/signoff_r13.txt``)
``own-checks-r13``              scan shift (chain 7: 263 flops, odd) and mask
                                comparison: passed
``views-r13``                   written and timed; the LEF differs from release 1.2's
                                (failed)
``r13-drc-cover``               17 of 22 windows over the change drawn (failed)
==============================  ======================================================

The closed and recovered DEFs of release 1.2 came out byte for byte as in
run 17 (recovered sha256 1b32da38...), and the release 1.3 DEF as in run 18
(sha256 f742430f...). So the figures of run 18 stand for this run too.

Hand-off views
--------------

The views of release 1.3 (``build/r13/views``) were timed in plain OpenSTA
beside sign-off's figures:

======  ======  ======  =============  =============
Mode    Corner  Check   Hand-off (ps)  Sign-off (ps)
======  ======  ======  =============  =============
func    SS      setup   14.3           14.3
func    SS      hold    17.8           17.8
func    FF      setup   238.6          238.7
func    FF      hold    2.9            2.9
shift   SS      setup   543.5          543.5
shift   SS      hold    27.8           17.8
shift   FF      setup   732.3          732.3
shift   FF      hold    3.2            2.9
======  ======  ======  =============  =============

Shift hold reads kinder in the hand-off session, as in release 1.2, because
the kit's stock Liberty leaves the registers behind clock gates untimed with
SE held at 1.

The LEF is not release 1.2's. Pins, outline and the closed layers inside
the outline are the same, but the abstract keeps the drawn shapes of a 2 um
band along every edge so that the pins can be reached, and island 34 stands
at the west edge, in that band. Its spares' new wires change the band's
obstructions on M2, M3 and M4 within x = 1.2 to 2.0 um, y = 110.2 to
110.8 um. Taken as regions, nothing else differs; the list of rectangles
differs a little more, because the region is cut into rectangles anew
(10 removed, 19 added). The step compared the whole file, its header
comment (which names the build folders) included. A later commit
compares the file without the header comment. Keeping the LEF
would need the assignment to bar spares in the band, and a block whose
band must stay fixed should place no island there. Neither was done for
this release.

DRC windows
-----------

``r13-drc-cover`` ran the whole run's draw and seeds 1, 6 and 8 and found
the same 17 of 22 windows drawn as in run 18, with no marker beyond the rules
that stock blocks break. At commit 2924a8a the target had no stand-in for
the other five. ``make drc-window-check`` of commit 5a48140, run afterwards
on this build (7 minutes), ran the flow's deck on clips of both layouts:

.. code-block:: text

   Window   Box (um)                                Old    New  Added           In rules it breaks
   0,11     (0,105.6;9.969,115.2)                   696    700      4                            4
   1,11     (9.969,105.6;19.938,115.2)              609    609      0                            0
   1,12     (9.969,115.2;19.938,124.8)              374    374      0                            0
   18,1     (179.446,9.6;189.415,19.2)              481    481      0                            0
   18,2     (179.446,19.2;189.415,28.8)             685    685      0                            0
   windows checked: 5, markers the old layout lacks: 4, of rules that the released layout does not break: 0
   result: PASS

The four added markers are M4.S.5, a wire spacing rule that the technology
LEF does not give the router and that release 1.2 breaks in all 94 windows
of its own sign-off draw. The stand-in is not sign-off's check, so the
requirement stays unmet for the five windows.
