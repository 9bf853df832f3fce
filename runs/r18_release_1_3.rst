Run 18: release 1.3 in metal and vias on the release 1.2 base
=============================================================

Release 1.3 carries the OFDM symbol number on ``out_tuser`` and takes
broadcast writes on the ring (interface document, Output stream and
Register ring). Both changes were made as a metal-only ECO on the recovered
layout of release 1.2 (run 17), with the patches in ``eco/r13/``.
``make r13`` built the ECO at commit 4c984cc, and the whole sign-off run
of ``signoff/lomnica_pucch_r13.toml`` with ``--record`` ended in SIGNOFF
PASS with 29 checks passed. Run 19 repeated it with ``--release`` on the
same layout (``runs/signoff_r13.txt``). Antenna, rebuilt,
levels and faults had nothing to judge, and record wrote the first figures
of this configuration.

What the change took
--------------------

38 gates and one flop on 39 spares in five islands, and 11 pins of old
cells rewired. The flop became the ring stop's ``broadcast`` register: its
clock pin moved from ``clknet_leaf_52_core_clk`` to ``clknet_leaf_6_ring_clk``
and it joined chain 7 ahead of ``u_cfg_sync.ring_status[22]``, which now
has 263 flops (odd). Sign-off counted 0 cells added, removed or moved and
73 nets rerouted.

======  ============================================================  =====
Island  Spares used                                                   Count
======  ============================================================  =====
04      INVx1, NAND2x1 x4 (one LVT), NOR2x1 x2 (one LVT), OAI22x1       8
05      AOI22x1, INVx1 x3, NAND2x1 x4 (one LVT), NOR2x1, OAI22x1        10
13      NAND2x1 x2 (one LVT)                                            2
34      INVx1, NAND2x1 x3 (one LVT), NOR2x1 x3 (one LVT)                7
40      AOI22x1, INVx1 x3, NAND2x1 x4 (one LVT), NOR2x1 x3, SDFHx1     12
======  ============================================================  =====

The symbol table reaches the framer's symbol fields through four rewired
mux inputs of ``out_tuser[12:9]``, the rewired D pins of ``spare_user[10]``
and ``spare_user[11]``, and new cones into ``spare_user[9]`` and
``spare_user[12]``. In the ring stop the write enable of both settings
registers (36 registers) is one new function on the two pins that read the
old one, the response bit of the output word (``o_data[31]`` and
``spare_data[31]``) takes one function on two pins, and ``hit`` one pin.
The farthest gate sits 33.9 um from the centre of its pins (reach
25 um), in the third mapping round, after OAI21 and AOI21 ran short near the
ring stop.

Masks
-----

The new routes use M2 to M5. 72 of the 73 touched nets were routed again
on those layers, and ``clknet_leaf_52_core_clk``, whose old wiring reaches
M6, kept it less its branch to the spare flop's clock pin. ``make
mask-compare`` against the release 1.2 GDS:

===================================  =============================================
Masks                                State
===================================  =============================================
V1, M2, V2, M3, V3, M4, V4, M5       changed (XOR 0.10 to 19.5 um2 each)
M1, V0 and every base layer          unchanged
V5, M6, V6, M7, V7, M8, V8, M9       unchanged, held by sign-off's ``frozen``
===================================  =============================================

M1's mask does not change, but sign-off's frozen check counts each new
VIA12 landing on a pin as an M1 shape, so M1 is not on its list. Holding
M5 as well was tried with the same edits (``METAL_TOP=4``): four touched
nets would then keep old M5 wiring, and the router found no access to the
rewired pin ``_083362_/C`` inside the fixed metal (DRT-0073), so the change
does not route without moving other nets' wires. Holding one more layer
would cost moving untouched nets, which a held mask forbids.

Timing
------

Sign-off figures of run 17 (release 1.2, recovered) and run 18, in ps:

==================  ============  ============
Check               Release 1.2   Release 1.3
==================  ============  ============
setup func SS       +15.3         +14.3
setup func FF       +238.1        +238.7
hold func SS        +17.8         +17.8
hold func FF        +2.9          +2.9
setup shift SS      +601.8        +543.5
setup shift FF      +758.1        +732.3
hold shift SS       +17.8         +17.8
hold shift FF       +2.9          +2.9
==================  ============  ============

The worst setup path through a new net is +190.6 ps at SS into
``u_framer.out_tuser[10]/D`` (the router's extraction,
``build/r13/layout/logs/finish.log``). The worst setup path moved to one
that passes no new net (``u_ldl.u_recip.seed_q[2]`` to ``low_q[26]``), 1 ps
below release 1.2's worst, and the cause was not traced. Shift setup lost
58 ps on ``ring_node_id[0]`` to ``u_ring.o_data[31]``, whose D logic the
patch changed.
Power at the workload is 54.33 mW, as before.

Proofs
------

- Sign-off's ``equiv`` proves the patched netlist equal to the changed
  synthesized one, register by register, and ``rtl`` proves it against the
  changed RTL, with the apply accumulators left to random cycles as in
  release 1.2.
- The equivalence checker proves the patched netlist equal to the changed
  RTL (``make equiv-eco``, EQUIVALENT, scan_en held low), and the changed
  synthesized netlist equal to it too.
- The patched netlist simulated again against the changed one: 0 changed
  registers, 0 new.

What failed on the way
----------------------

1. The first patch came from 4,096 patterns. The write enable of
   ``CFG_NOISE_FLOOR`` differs only where a broadcast meets address 0x01
   and a data bit differs from the register, and those patterns showed the
   change in 13 of its 32 bits. Sign-off's ``equiv`` and ``rtl`` failed on
   the other 19, and the equivalence checker found a difference at
   ``ring_o_data[7]``. The patch search now draws 65,536 patterns.
2. With more patterns each noise-floor bit took its own function at a mux
   input, 121 to 169 gates with detours of 130 to 177 um. The patch search
   now tries one new function on every load of an old net that feeds only
   changed registers, and the enable of both settings registers took one.
3. The equivalence checker then still found a difference, in test mode: the
   patch search held ``test_mode`` low and reused nets that match only in
   functional mode, while the proof holds only ``scan_en``. With
   ``test_mode`` left free the proof decides.
4. In the first routes one new net broke an end-of-line rule against the
   temporary net that joins a held net's new pin to an old one. A second
   routing call, with that net landing on the held net's next pin, left no
   violation.

Unchecked
---------

- DRC: the change's wires touch 22 of the die's 468 windows. The whole run
  and eleven ``--only drc`` draws (seeds 1 to 11) drew 17 of them, and none
  had a marker beyond the rules that stock blocks break
  (``runs/r18_drc_windows.txt``). Seeds 1, 6 and 8 with the whole run cover
  the 17, and ``eco/r13/drc_seeds.txt`` lists them. Windows 0,11, 1,11,
  1,12, 18,1 and 18,2 were never drawn: the draw weights each window by its
  wires, and these hold few. For them the flow's KLayout deck ran on clips
  of both layouts (``make drc-window-check``, commit 5b95d10). It found no
  new marker of a rule that release 1.2 keeps, and four new M4.S.5 markers
  in window 0,11. M4.S.5 is a wire spacing rule that the technology LEF
  does not give the router, and release 1.2 breaks it in all 94 windows of
  its own sign-off draw (2,252 markers). The router's rule check around
  every rerouted net found 0 violations. Neither is sign-off's check, so
  the requirement stays unmet for these five windows.
- Antenna rules: the kit has none.
