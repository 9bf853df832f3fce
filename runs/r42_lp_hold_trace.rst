Run 42: the low-power derivative's hold buffers, run 34's layout against run 37's
===================================================================================

The low-power derivative's closed layout had 2,848 hold buffers in run 34
and 3,874 in run 37, whose only RTL change is the pivot clamp inside the
LDL^H unit. Run 42 made run 34's layout again and ran the same cause
reports on both layouts.

What was run
------------

* ``make lp`` in a fresh clone of commit 46ad6ec (release 1.7's clean
  rebuild, run 36, whose flow is run 34's) with an empty build folder, from
  23:52 to 23:54 on 2026-12-27: its ``6_final.def`` is d5b0faa1 (sha256,
  first eight digits), as in runs 34 and 36.
* On that layout, with its tree stage, route stage and final databases
  copied to a folder of its own: ``make hold-report tree-report`` of
  commit c753041 at 00:00 on 2026-12-28, with ``BUILD``, ``REPORT_STEM``,
  ``REPORT_TREE_STEM``, ``REPORT_ROUTE_STEM`` and ``REPORTS_DIR`` naming
  that folder. Run 37's layout (``6_final.def`` 20998b05) has the same
  reports from run 39 (``make cause-reports`` of commit c6e3b8c, whose
  report scripts are those of c753041).
* ``make gate-report`` of commit ff1f8c9 on both final databases at 00:04,
  the same way. ``gate-report`` (``flow/gate_report.tcl``) lists the tree
  below named clock gates from the database; its output is
  ``r42_gates_run34.txt`` and ``r42_gates_run37.txt``. It fails on a gate
  that the layout does not have (``no instance u_nothing.u_icg``, tried
  once).

No layout of the working build was changed, and no sign-off run was made.

Hold buffers by class, both corners
-----------------------------------

==================  ========  ========  =========
Class               Run 34    Run 37    Change
==================  ========  ========  =========
margin alone        1,238     1,299     +61
port at 0 ps        995       1,790     +795
RAM input           19        79        +60
scan shift (SI)     595       688       +93
far leaves          1         18        +17
all                 2,848     3,874     +1,026
==================  ========  ========  =========

Of the port class, ``ce_*`` took 521 and 1,013 buffers and ``re_*`` 471
and 773. The ECO's own buffers, at the 9 ps margin, are about the same in
both (1,567 and 1,326); the rise is in buffers that the tree and route
stages placed.

The port registers' clock
-------------------------

At FF on the final layouts, the registers that the ports' paths end at
(the ingests' beat registers, behind ``u_beat_gate`` of each ingest since
the derivative gates them):

========  =======================  ==================================  =============================
Ports     Endpoints, run 34 / 37   Capture latency min / mean / max    Slack without hold cells,
                                   (ps), run 34 / run 37               mean (ps), run 34 / run 37
========  =======================  ==================================  =============================
``ce_*``  260 / 277                164.9 / 168.3 / 175.4,              -17.3 / -34.6
                                   172.4 / 188.0 / 204.1
``re_*``  250 / 252                166.5 / 171.9 / 178.8,              -13.2 / -24.4
                                   177.6 / 183.8 / 187.2
========  =======================  ==================================  =============================

The ports' hold needs are set by that latency: each picosecond later at the
capture register is a picosecond more of hold delay on its port path.

The clock gates' subtrees (tree report and gate report, FF):

* ``u_ce_ingest.u_beat_gate``, 305 registers, the gate in the same place
  (123 um, 136 um) in both. Run 34: its clock at 96.9 ps, a BUFx24 root
  beside the gate and 12 BUFx6f leaves; its registers at 154.1 / 158.0 /
  163.9 ps. Run 37: its clock at 86.1 ps, the root 26 um south of it at
  (121.6, 110.7), and 16 BUFx4 leaves whose root net spans 213 um
  (half-perimeter, against 189); its registers at 161.0 / 175.2 / 190.5
  ps. One leaf drives seven ``start_seq`` registers that placement put in
  the lower leg at (56-64, 55-60) um, 80 um and more from the others; in
  run 34 they sat in the upper leg with the rest. The same stands at the
  tree stage (run 37: 171.1 / 188.5 / 207.3 ps; run 34: 164.7 / 168.0 /
  175.5 ps), so the tree builder made the difference and later repair did
  not remove it.
* ``u_re_ingest.u_beat_gate``, 136 registers. Run 34: the gate at
  (16.0, 86.4) um in the upper leg, its clock at 103.3 ps, its registers
  at 157.9 ps mean. Run 37: the gate at (21.1, 58.9) um in the lower leg,
  its clock at 113.9 ps, its registers at 171.8 ps mean, with a leaf that
  reaches down to y = 1.6 um, where placement put ``start_seq[4]``.

What it shows
-------------

Most of the rise (795 of 1,026 buffers) is on the ports' paths, because
the two ingests' gated beat registers capture 12 to 20 ps later on average
in run 37's tree. At the ``ce`` ingest the tree builder drove the gate's
registers with weaker leaves (BUFx4 in place of BUFx6f) from a root that
it placed toward seven registers that placement had moved into the lower
leg. The RTL outside the LDL^H unit is the same in both, so this is
placement and tree building landing differently, not a change of the
design's needs; the two netlists were not compared. Why the builder chose BUFx4 leaves was not traced, and no
remedy was tried: keeping the ingests' ``start_seq`` registers with their
beat registers, or a leaf buffer of fixed size for the ingests' gates,
would be the next layouts to judge. The other classes' rises (scan +93,
RAM inputs +60, margin +61) were not traced.
