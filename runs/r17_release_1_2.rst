Run 17: release 1.2
===================

``make signoff`` ran in a fresh clone of commit 06c5672 with an empty build
folder and an empty home directory, from 15:11 to 16:14 (63 minutes, with
other runs on the machine). Both whole runs were made with ``--release``
and ended in SIGNOFF PASS, and every own check passed. ``lock`` was
compared, and ``record`` found every main figure within 2% of the figures
that run 16 wrote. The closed and recovered DEFs are byte for byte those of
run 16 (sha256 ef88c97c and 1b32da38). The verdict lines of the log, with
the two equivalence verdicts shortened:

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

The RTL and everything under ``tb/`` are those of release 1.1, and the die
area stays at 44,789.76 um2 under its locked goal. The recovered Vt mix is
82.3% RVT, 17.2% LVT and 0.5% SLVT, and the closed design has 4.8% SLVT.
The figures and the before-and-after table are in run 16's record.
Excerpts are in ``signoff_closed.txt`` and ``signoff_recovered.txt``, and
the pictures in this folder are of this layout. ``layout.png`` draws the
spare islands in magenta, each cell 1 um larger than it is so that the
islands show at this scale.

Spare cells
-----------

``make spare-report`` on the recovered DEF of this run::

    islands: 52, complete: 52
    spare cells: 1248 (2.18% of 57193 placed cells)
    largest distance from a logic cell to a complete island: 23.7 um (input464)
    SPARE REPORT PASSED

Hand-off views
--------------

The views were written from the recovered layout and timed in plain
OpenSTA with the kit's Liberty (``make handoff-timing``):

.. code-block:: text

   Mode   Corner Check   Hand-off (ps)  Sign-off (ps)  Difference
   func   SS     setup            15.3           15.3        -0.0
   func   SS     hold             17.8           17.8        -0.0
   func   FF     setup           238.7          238.1         0.6
   func   FF     hold              2.9            2.9         0.0
   shift  SS     setup           601.8          601.8         0.0
   shift  SS     hold             27.7           17.8         9.9
   shift  FF     setup           758.1          758.1        -0.0
   shift  FF     hold              3.2            2.9         0.3

The shift hold at SS is again the stock Liberty's clock gate, which leaves
the registers behind a gate untimed in shift mode (run 9).

DRC over further windows
------------------------

The whole run drew 94 windows. Six more draws were run on the same layout
with ``--only drc`` and seeds 101 to 606 (``flow/drc_windows.py`` counts
the windows):

==========  =======  ===========  ==================  ==============
Draw        Windows  New windows  Beyond stock rules  Stock markers
==========  =======  ===========  ==================  ==============
run 17      94       94           0                   64,235
seed 101    94       57           0                   63,606
seed 202    94       24           0                   64,445
seed 303    94       22           0                   61,014
seed 404    94       23           0                   62,887
seed 505    94       11           0                   63,413
seed 606    94       4            0                   63,375
==========  =======  ===========  ==================  ==============

235 different windows of the 468 were drawn, and none had a marker beyond
the rules that stock blocks break too. The other windows of this layout
were not checked.
