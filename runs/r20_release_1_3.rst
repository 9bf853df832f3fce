Run 20: release 1.3 kept out of the abstract's edge band
=========================================================

Runs 18 and 19 left two items of release 1.3 open: its LEF differed from
release 1.2's, and five DRC windows over the change were never drawn by a
sign-off run. Run 20 redoes the metal-only ECO so that the LEF stays
release 1.2's, signs it off again, and draws DRC seeds on the new layout.

The cause and the change
------------------------

The abstract keeps every drawn shape of a 2 um band along the die's edges,
so that the pins can be reached from outside (``flow/lef_outline.py``).
Island 34 stands at the west edge, x = 1.19 um, inside that band, and run
18 took seven of its spares; their new wires changed the band's
obstructions on M2 to M4. A trial that barred only the spares within 3 um
of an edge still failed global routing: the islands' tie nets
(``spare_34_tielo``, ``spare_46_tielo``) lose a pin when any of their
spares is taken and are routed again, and their tie cells sit in the band.
Commit c26ba2b therefore

- takes no spare from an island with any cell within 3 um of the die's
  edges, notch edges included (``METAL_EDGE_KEEP``, ``eco/spare_assign.py
  --edge-keep``): islands 16, 30, 31, 32, 33, 34, 39, 45, 46 and 51;
- blocks the 2 um band on M2 to M5 while the touched nets are routed
  (``METAL_EDGE_BAND``, ``eco/hold_route.tcl``), so that a touched net
  cannot enter it. The router's reports of held wiring against that
  blockage are not counted as violations, and a routed net against it
  would be.

``make r13`` then took 37 gates and one flop on 38 spares in the second
mapping round, after OAI21 ran short near the ring stop (the third round,
with AOI21 barred too, came out no shorter). The abstract written from the
new layout equals release 1.2's, its header comment aside.

What the change took
--------------------

37 gates and one flop on 38 spares in eight islands, and 11 pins of old
cells rewired. The flop is again ``spare_40_sdfhx1_r_0``, the ring stop's
``broadcast`` register: its clock pin moved from ``clknet_leaf_52_core_clk``
to ``clknet_leaf_6_ring_clk`` and it joined chain 7 ahead of
``u_cfg_sync.ring_status[22]``, which has 263 flops (odd). Sign-off counted
0 cells added, removed or moved and 75 nets rerouted.

======  ============================================================  =====
Island  Spares used                                                   Count
======  ============================================================  =====
04      AOI21x1, INVx1, NAND2x1 (LVT)                                     3
05      AOI21x1, AOI22x1, INVx1 x3, NAND2x1 x4 (one LVT), NOR2x1 x2,     12
        OAI22x1
06      AOI21x1, INVx1                                                    2
13      INVx1                                                             1
14      AOI21x1                                                           1
35      INVx1, NAND2x1, NOR2x1                                            3
40      AOI21x1, AOI22x1, INVx1 x3, NAND2x1 x4 (one LVT), NOR2x1 x4      14
        (one LVT), SDFHx1
41      INVx1, NAND2x1                                                    2
======  ============================================================  =====

The farthest gate sits 41.4 um from the centre of its pins (reach 25 um;
33.9 um in run 18), and the largest distance from a spare to a pin that it
drives is 69.2 um. Eight islands are now incomplete, and the largest
distance from a logic cell to a complete island is 62.4 um
(``make spare-report``; 50.6 um in run 18).

Masks
-----

``make mask-compare`` against the release 1.2 GDS:

===================================  =============================================
Masks                                State
===================================  =============================================
V1, M2, V2, M3, V3, M4, V4, M5       changed
M1, V0 and every base layer          unchanged
V5, M6, V6, M7, V7, M8, V8, M9       unchanged, held by sign-off's ``frozen``
===================================  =============================================

Vias removed and added: VIA12 -152 +185, VIA23 -232 +367, VIA34 -47 +315,
VIA45 -4 +426. Holding M5 as well was tried in run 18 and does not route
(``runs/r18_release_1_3.rst``); it was not tried again.

Timing
------

Sign-off figures of run 17 (release 1.2, recovered), run 18 (release 1.3
with island 34) and run 20, in ps:

==================  ============  ============  ============
Check               Release 1.2   Run 18        Run 20
==================  ============  ============  ============
setup func SS       +15.3         +14.3         +15.1
setup func FF       +238.1        +238.7        +238.7
hold func SS        +17.8         +17.8         +17.8
hold func FF        +2.9          +2.9          +2.9
setup shift SS      +601.8        +543.5        +330.3
setup shift FF      +758.1        +732.3        +636.9
hold shift SS       +17.8         +17.8         +17.8
hold shift FF       +2.9          +2.9          +2.9
==================  ============  ============  ============

The worst functional setup path passes no new net
(``u_ldl.u_recip.seed_q[2]`` to ``low_q[26]``). The worst setup path
through a new net is +142.3 ps at SS into ``u_framer.out_tuser[10]/D``
(the router's extraction, ``build/r13/layout/logs/finish.log``; +190.6 ps
in run 18). Shift setup lost another 213 ps on ``ring_node_id[0]`` to
``u_ring.o_data[31]``, whose D logic the patch changed and whose gates now
stand farther away; the path is timed by the 0.9 ns maximum delay on
``ring_node_id`` and keeps +330 ps. Power at the workload is 54.33 mW, as
before.

Sign-off
--------

- ``signoff run signoff/lomnica_pucch_r13.toml --record`` (commit c26ba2b):
  SIGNOFF PASS, 29 passed, 15 figures written to ``runs/signoff.csv``.
- The same with ``--release``: SIGNOFF PASS, 30 passed, the record within
  its bounds (``runs/signoff_r13.txt``). Its inputs list the DEF as
  sha256 3238cb7e...
- The equivalence checker: EQUIVALENT, patched netlist against the changed
  RTL with scan_en held low (``make equiv-eco``); the recheck against the
  changed netlist: 0 changed registers, 0 new.

A ``make -n`` issued during the run executed the assignment's recipe,
which calls make, and overwrote the assignment with the first round's.
``make views-r13`` then began to rebuild the layout from it and was
stopped before the GDS was written. ``make r13`` with the assignment
removed rebuilt the DEF with the sha256 that sign-off had read
(3238cb7e...), and the views and own checks below ran on it.

DRC windows
-----------

The change's wires now touch 36 of the die's 468 windows (22 in run 18):
the patch's gates stand in islands 35, 40 and 41 instead of 34, and
further east in 04, 05, 06, 13 and 14. Sign-off's whole run draws 94
windows, and each ``--only drc --seed N`` run another 94; windows with few
wires were seldom drawn. The seeds were chosen so: seeds 1
to 4 ran whole; every later seed run was started, and once it had written
its window clips, about a minute in, the clips were read by their routing
vias as ``eco/drc_cover.py`` reads them. A run that reached a window over
the change that no kept run reached was let finish; any other was stopped
and its folder deleted. The draws of 479 seeds between 1 and 525 were read
this way (from seed 430 on, for window 18,2 alone). The other 46 were
stopped before their clips were written: 18 to 32 when the disk filled up
(the stopped runs' folders had not been deleted at first), and the rest
when the screening was restarted.

Kept runs, all with no marker beyond the rules that stock blocks break:
seeds 1, 2, 3, 4, 6, 8, 15, 17, 34, 68, 74, 93, 241, 283 and 525. The
smallest set of them that reaches as much, with the whole run, is listed in
``eco/r13/drc_seeds.txt``, each seed with the window that only it reaches:

=====  =========================
Seed   Window reached by it alone
=====  =========================
6      19,3
8      17,2
17     19,2
68     19,1
74     0,11
93     1,12
241    1,11
283    18,3
525    18,2
=====  =========================

With the whole run they draw all 36 windows. Window 18,2, which holds two
new nets (``r13_026``, ``r13_027``) above island 05, was the last: it was
first drawn by seed 525. Seeds 1 to 283 and the whole run were judged in the
working build (``runs/r20_drc_windows.txt``, written before seed 525 was
found, with the flow's deck on clips standing in for 18,2: no marker
added); the nine listed seeds ran again in the clean rebuild of run 21,
where ``make r13-drc-cover`` judged all of them and passed
(``runs/r21_drc_windows.txt``).
