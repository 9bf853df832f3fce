Run 10: causes of hold repair and tree latency in release 1.0
==============================================================

Before any flow change for release 1.1, every hold buffer of the closed
layout of release 1.0 (run 9, commit 49c1570) was put in a class by the
path it fixes, and the clock tree was measured per leg of the L and per
clock gate. ``make hold-report`` and ``make tree-report`` (``flow/reports.mk``)
time the layout on OpenROAD's extraction with the kit's via resistances,
one corner a session, which gives sign-off's slack on this layout, and the
tree stage on placement estimates. The whole tables are in
``r10_hold_classes_1.0.txt`` and ``r10_tree_1.0_SS.txt`` (and ``_FF``).

Hold buffers by class
---------------------

A buffer takes the class of the worst hold path through it, at the corner
where that path misses most once the hold cells' own delay is taken off.
It counts as margin alone if the path meets hold at 0 ps at both corners
without the hold cells. Classes are tested in the order of the table.

=========================  ==========  =========  =====  =====
Class                      Tree stage  On routes  ECO    Total
=========================  ==========  =========  =====  =====
Margin alone               2,184       1,258      996    4,438
Input port at 0 ps         1,100       448        6      1,554
RAM input (50 ps hold)     372         34         0      406
Scan shift (SI pin)        1,124       327        17     1,468
Far leaves (over 20 ps)    20          5          1      26
Total                      4,800       2,072      1,020  7,892
=========================  ==========  =========  =====  =====

Most of the margin-alone buffers pad ends that already met hold. The tree
stage and the route stage repaired to 10 ps with the router's default,
which also pads ends that meet the margin narrowly, and the closure ECO
repaired to 15 ps. 996 of its 1,020 buffers sit on paths with 5 to 15 ps
of slack without them. FF decides 7,451 of the buffers.

The port class is the channel and RE capture registers (``ce_*`` 876
buffers, ``re_*`` 672). Their inputs have a 0 ps minimum delay from the
mean clock arrival, and at FF the ``u_ce_ingest`` capture registers were
clocked at 189 ps against a register mean of 169 ps. The RAM class is
write data into ``u_ce_ram2`` and ``u_ce_ram3`` (353 buffers), whose clock
pins were 15 to 17 ps later than the register mean at FF, so the 50 ps
hold of the RAMs met 34 to 44 ps of skew. The scan class is skew between
neighbours on a chain (1,029 of its buffers at 20 to 30 ps).

Clock tree
----------

=============  ===============  =====================  =====================
Registers      Count            SS min / mean / max    FF min / mean / max
=============  ===============  =====================  =====================
All            12,910           251.7 / 279.7 / 326.7  153.3 / 169.2 / 200.0
Lower leg      10,412           251.7 / 275.2 / 313.3  153.3 / 166.4 / 192.0
Upper leg      2,498            257.7 / 298.6 / 326.7  157.3 / 180.8 / 200.0
=============  ===============  =====================  =====================

Latencies are in ps. The skew is 75.0 ps at SS and 46.7 ps at FF. The tree
has 993 cells (909 buffers and the 84 clock gates, all ``ICGx1`` in RVT)
and 28,879 um of clock wire. Registers sit 5 to 8 buffer levels below the
port, and 10,676 of them behind a gate. Each gate drives its registers
through a BUFx24 and a leaf level, and the gates stand 3 to 5 levels below
the root (at about 130, 177 and 202 ps at SS). Within one gate the spread
is at most 21.5 ps, so most of the skew lies between gates and among the
2,234 ungated registers.

The worst setup path (``u_idft.b_select[1]`` to ``u_idft.low_product[27]``,
+47.1 ps) has both registers behind ``u_idft.u_pipe_gate``. Its clock runs
from the root at the west edge through two trunk buffers and a leaf to the
gate, 120 um further east (61 ps at SS), then through a BUFx24 and a last
leaf. The two sides part only at that last leaf, with 35.5 ps of common
path credited back.

What was not measured
---------------------

The route stage's buffers were classed on the final layout only, not on
the global routes that they were added on. Skew includes the 5% early and
late derate. The ``ring_clk`` tree (17 buffers) was left out. The flow's
own clock report times the router's extraction, which has no via
resistance, and read 66.3 ps of skew at SS where this extraction reads
75.0 ps.
