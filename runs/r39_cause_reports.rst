Run 39: cause reports of run 37's layouts
=========================================

``make cause-reports`` of commit c6e3b8c ran in the working build of run 37
from 19:37 to 20:11, after a first pass of the same report targets by hand
from 19:16 to 19:28 whose figures it repeated. It reads the layouts of run
37 and writes the figures of the release page's tables: hold buffers by
class (``make hold-report``) and the clock tree (``make tree-report``) on
each closed layout, the cells' own power and leakage (``make power-report``)
and the slack by path group (``make group-slack``, ``r39_group_slack.txt``)
on the hand-off views of each recovered layout, and the congestion beside
the RAMs' pin edges after the tree (``make pin-edge-congestion``,
``r39_pin_edges.txt``). Release 1.3's hold buffers and tree are release
1.2's closed layout's, whose base layers it keeps. No sign-off run was made.

The DEFs that the reports read are the ones that run 37 signed off (sha256,
first eight digits, read after the run): 1fecd934, d62fdc15 and cba5079b
(release 1.2 closed and recovered, release 1.3), 07628e28 and ac3cc040
(1228.8 MHz), 588e7903 and 6ed68938 (rectangle), 37608ac9 and e390ea7a
(wide RAMs), 20998b05 and 0acb8409 (low power). The targets remade some
files on the way: a comment of ``model/check.py`` changed the copied
sources of release 1.3 and the low-power derivative, so release 1.3's ECO
route and the low-power derivative's last stage ran again and wrote the
same DEFs; the views' chains rewrote the GDS of release 1.2's recovered
layout, release 1.3 and the 1228.8 MHz grade, which differ from run 37's
in bytes because a GDS carries the time it was written.

Hold buffers by class, both corners (closed layouts)
----------------------------------------------------

=====================  ======  =====  =====  =====  =====
Class                  1.2     1.4    1.5    1.6    1.7
=====================  ======  =====  =====  =====  =====
margin alone           483     441    698    342    1,299
port at 0 ps           980     784    1,260  826    1,790
RAM input              20      126    79     308    79
scan shift (SI)        497     364    327    548    688
far leaves             14      0      0      0      18
all                    1,994   1,715  2,364  2,024  3,874
=====================  ======  =====  =====  =====  =====

RAM-input buffers by RAM: release 1.2 ``u_re_ram0`` 13, ``u_re_ram1`` 7;
1228.8 MHz ``u_re_ram0`` 52, ``u_ce_ram3`` 38, ``u_re_ram1`` 30,
``u_ce_ram2`` 6; rectangle ``u_rob_ram1`` 69, ``u_re_ram1`` 8, others 2;
wide RAMs ``u_rob_ram0`` 179, ``u_ce_ram1`` 90, ``u_ce_ram0`` 39; low power
``u_rob_ram0`` 49, ``u_rob_ram1`` 24, ``u_re_ram0`` 4, ``u_re_ram1`` 2.
Buffers ending at ``u_lanes.ce_word``: 42, 9, 36, 0 and 6. The low-power
derivative's margin class is mostly the closure ECO's (1,198 of 1,299).

Clock tree of the closed layouts, every register
------------------------------------------------

=============  ================================  ====================
Level          SS min / mean / max, skew (ps)    FF mean, skew (ps)
=============  ================================  ====================
1.2            239.7 / 257.5 / 282.7, 43.1        162.4, 32.0
1.4            235.3 / 252.6 / 267.3, 32.0        159.9, 30.5
1.5            234.4 / 247.9 / 260.8, 26.4        153.8, 18.1
1.6            234.5 / 246.8 / 261.3, 26.9        153.7, 20.1
1.7            242.0 / 257.8 / 289.7, 47.7        160.9, 42.0
=============  ================================  ====================

Leakage on the hand-off views of the recovered layouts (mW)
-----------------------------------------------------------

=============  ==================  ==================  ===========
Level          all at TT           cells' own at SS    RAMs
=============  ==================  ==================  ===========
1.3            1.0517              0.2128              1.0312
1.4            1.0582              0.2631              1.0312
1.5            1.0541              0.2275              1.0312
1.6            0.6635              0.2049              0.6445
1.7            1.0520              0.2170              1.0312
=============  ==================  ==================  ===========

The release page gives leakage at TT with the RAMs from sign-off's power
check, which reads within 0.002 mW of these.
