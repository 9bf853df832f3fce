lomnica-pucch integration notes
===============================

These notes are for the SoC team that places four ``lomnica_pucch`` macros,
one per carrier. Ports, streams and registers are specified in the interface
document, and the numbers below are the frozen outline's.

Outline
-------

The macro is an L. Its bounding box is 259.20 x 172.80 um (3:2), and the
northeast corner, 103.68 x 86.40 um (40% of the width by half the height), is
cut out for the uplink channel estimator's macro.

==============  ================================================================
Item            Value
==============  ================================================================
Die polygon     (0, 0), (259.20, 0), (259.20, 86.40), (155.52, 86.40), (155.52, 172.80), (0, 172.80)
Die area        35,831.8 um2 (44,789.8 um2 of bounding box)
Core            The die less 1.08 um on every edge, notch edges included
Routing         Signals on M2 to M7, supply on M8 and M9, supply pins on M9
==============  ================================================================

The LEF abstract carries the L as an OVERLAP polygon and blocks M1 to M8
only inside the L, so the channel estimator can sit in the notch. The kit's
technology LEF has no OVERLAP layer, so a top that needs the L for placement
must declare one. A placer or checker that compares bounding boxes will see
the estimator overlap this macro, and that overlap is expected. The Liberty
``area`` is the standard-cell and RAM area, not the footprint of the L.

Pins
----

==================================  ============================================================
Pins                                Edge
==================================  ============================================================
``ce_*``                            The notch's west-facing edge (x = 155.52 um), on M4, set back
                                    0.096 um from the edge
``out_*``                           South edge, under the notch
``core_clk``                        West edge, at mid-height
``re_*``, ``ring_*``, test, resets   West edge
Supply                              M9 straps over the whole L
==================================  ============================================================

The channel-estimate pins face the estimator across the notch, so the 291
channel wires stay short, as the 360 ps budget assumes. The RE stream has
450 ps outside the block because it crosses the die from the fronthaul
block.

Clocks and timing
-----------------

Both clocks enter as ports and have their own trees inside the macro. The
Liberty views give each port's timing against ``core_clk`` or ``ring_clk``
and are written one corner at a time from the functional constraints without
the driving-cell lines. The budgets the macro was closed to are:

==============================  ===========================  ==========
Ports                           Outside delay, in and out    Clock
==============================  ===========================  ==========
``re_*``                        450 ps                       core_clk
``ce_*``                        360 ps                       core_clk
``out_*``                       410 ps                       core_clk
``ring_*``                      4 ns                         ring_clk
==============================  ===========================  ==========

Port delays count from the mean clock arrival at the macro's registers. The
project's own constraints find that arrival with a procedure of the sign-off
installation. The hand-off copies (``func.sdc`` and ``shift.sdc``) name the
register whose clock pin is nearest that mean at all three corners, and give
it as ``-reference_pin`` of every port delay, so they read in a plain
OpenSTA or OpenROAD session with the kit's Liberty, the netlist and the
SPEF. On the layout of release 1.2 the mean ``core_clk`` arrival is
259.0 ps at SS and 161.8 ps at FF.

The kit's Liberty gives the clock gate (``ICGx*``) its clock arcs only under
``when`` conditions, and OpenSTA passes no rising edge through a gate whose
SE pin is held at 1. In shift mode ``test_mode`` holds SE at 1, so a session
with the stock Liberty leaves the registers behind the gates without a clock
and reports fewer paths than sign-off, which times them. Functional mode is
not affected.

Ring, resets and test
---------------------

The four instances form one ring: ``ring_o_*`` of instance n drives
``ring_i_*`` of instance n+1, and the ring controller closes the loop. Tie
``ring_node_id`` of each instance to its own address, 0 to 3. From release
1.3 a write with header bit 27 set is a broadcast, taken by all four
instances, so bit 27 must be clear on every write meant for one node. A
controller built for release 1.2 that puts other values in the reserved
header bits must be changed before it drives a release 1.3 ring. Each stop adds
at least one ``ring_clk`` cycle and holds a frame while the next stop's
``ring_i_ready`` is low.

Each reset has its own synchronizer, so a carrier can be reset alone. Hold
``core_rst_n`` low for 16 ``core_clk`` cycles and ``ring_rst_n`` for 4
``ring_clk`` cycles. After scan, apply both resets before functional use.

Scan has eight chains, seven on ``core_clk`` and one on ``ring_clk``, with
``scan_in[i]`` to ``scan_out[i]``. The kit's scan flops have only an
inverted output, so a chain inverts its data an odd or even number of times
depending on its length, and the pattern generator must take that from the
delivered chain list.

Power
-----

The static drop budget is 3% of the supply per rail at the workload's power.
A top's own grid adds its drop to the macro's, so the two levels share the
3%. The RAM power figures used for the grid (2 mW per 256x128 and 1.2 mW per
256x64) are estimates, because the RAMs are abstract views.

Spare cells
-----------

The base layers hold 1,248 spare cells in 52 islands of 24, so that a late
functional fix can be made by changing metal and vias only. Each island has
20 logic gates (inverters, buffers, 2-input NAND and NOR, AOI and OAI,
XOR2 and XNOR2, a hold-delay cell), one scan flop and its tie cells, and
every logic cell of the macro lies within 25 um of an island's centre. The
specification gives the mix, the grid and the size of fix that the islands
can carry. The spares are named ``spare_NN_CELL_VT_K`` (``NN`` is the
island), their inputs are tied to the island's ``spare_NN_tielo`` net and
their outputs are open. The spare flops are clocked by ``core_clk`` and
tied off the scan chains until a fix takes one. ``make spare-report`` lists the islands of a
layout and fails where one is incomplete, in a RAM halo, or out of reach of
some logic cell.

Release 1.3
-----------

Release 1.3 is the base layers of release 1.2 with new metal and vias. It
changes two behaviours, both given in the interface document:

* The symbol field of ``out_tuser`` carries the OFDM symbol number within
  the slot (0, 2, 3, 4, 6, 7, 9, 10, 11, 13), so the UCI decoder de-maps by
  OFDM symbol without a table of its own. Release 1.2 carries the data
  symbol index 0 to 9.
* A ring write with header bit 27 set is a broadcast. Every instance takes
  it and passes it on unchanged, so one frame sets ``CFG_USERS`` or
  ``CFG_NOISE_FLOOR`` in all four carriers and returns to the controller as
  sent. To change the users of all four carriers, for example, the
  controller sends ``0x48000000``, ``0x00000003``, waits for the frame to
  return, and from 64 ``ring_clk`` cycles later every PRB that starts uses
  the new mask. It can then read the register back at each node. A frame
  that comes back as a response has met a release 1.2 instance.

The ports, pins, outline and LEF are those of release 1.2, so the macro
drops into the same place in the SoC. Timing views, netlist, SPEF and GDS
are new. The broadcast register sits on a spare flop that was moved to
``ring_clk`` and stitched into chain 7, which grows by one flop:

=====  ============  ===================  ===================
Chain  Clock         Flops, release 1.2   Flops, release 1.3
=====  ============  ===================  ===================
0      ``core_clk``  1,844, even          1,844, even
1      ``core_clk``  1,844, even          1,844, even
2      ``core_clk``  1,844, even          1,844, even
3      ``core_clk``  1,845, odd           1,845, odd
4      ``core_clk``  1,844, even          1,844, even
5      ``core_clk``  1,844, even          1,844, even
6      ``core_clk``  1,845, odd           1,845, odd
7      ``ring_clk``  262, even            263, odd
=====  ============  ===================  ===================

"Even" and "odd" give the number of inversions from ``scan_in`` to
``scan_out``. The list is written by the scan-shift check
(``build/checks/scan-shift/chains.rpt``) for each layout.

1228.8 MHz grade
----------------

Release 1.4 adds a faster grade of release 1.3: the same function, ports,
pins, outline and ring, closed with ``core_clk`` at 1228.8 MHz (813.80 ps,
ten times the sample rate) on base layers of its own. Its abstract has the
outline and every pin of release 1.2's, so the SoC's floorplan, pin
assignment and top-level routing serve either grade, and ``make
views-fast`` shows the LEFs equal (only the obstructions inside the L
differ). For the SoC the grades differ in these views:

=================  ==========================================  ==========================================
Item               1105.92 MHz (releases 1.2, 1.3)             1228.8 MHz (release 1.4)
=================  ==========================================  ==========================================
``core_clk``       904.22 ps                                   813.80 ps
Port budgets       RE 450, channel 360, output 410 ps,         The same in time
                   ring 4 ns
Crossing bounds    0.9 ns                                      0.8 ns
Hand-off SDC       ``build/views/func.sdc``, ``shift.sdc``      ``build/fast/views/func.sdc``, ``shift.sdc``
Liberty            ``build/views/lomnica_pucch_*.lib``          ``build/fast/views/lomnica_pucch_*.lib``
Mean ``core_clk``  259.0 ps at SS, 161.8 ps at FF              259.6 ps at SS, 161.8 ps at FF
arrival
Scan chains        Chain 7 of 263 flops in release 1.3,        Chains of its own, chain 7 of 263 flops
                   stitched in metal                           (odd), as listed by its scan-shift check
Spare cells        1,248 in 52 islands, reach 25 um            1,608 in 67 islands, reach 22.5 um, none
                                                               within 3 um of the die's edges
=================  ==========================================  ==========================================

A chip team takes the grade whose period matches the core clock that it
distributes to the carriers. Both grades take a PRB every 11,520 cycles, so
the faster one finishes a PRB in 9.4 us rather than 10.4 us, for about 11%
more power at the workload. Where the slower clock is enough, it leaves
more setup margin and less power. Swapping grades changes the clock, the
Liberty, the SDC and the scan chain list, and nothing in the floorplan.

Rectangular derivative
----------------------

Release 1.5 is release 1.3's function at 1105.92 MHz in a 3:2 rectangle. It
is meant for a second SoC, which places the uplink channel estimator
against the macro's east edge rather than in the notch. The derivative was
laid out on base layers of its own, from synthesis up, and ``make
views-rect`` writes its views into ``build/rect/views`` from its recovered
layout (``build/rect/eco/recovered.def``). Ports, clocks, port budgets,
ring, resets, scan and spare rules are release 1.3's, so the rest of these
notes holds for it. What changes for the SoC is the outline, the places of
the pins, the reference pins of the hand-off SDC and the figures of the
timing views.

Choosing the outline
~~~~~~~~~~~~~~~~~~~~

The L suits a floorplan that puts the channel estimator in the notch. The
estimator's box then overlaps the macro's, ``ce_*`` faces it across the
notch, and the output stream leaves south under the notch.

The rectangle suits a floorplan that abuts the estimator against the
macro's east edge. ``ce_*`` lies in the upper half of that edge, facing
the estimator, ``out_*`` leaves the south edge toward the UCI decoder, and
the RE stream, ring, clocks, resets and test pins enter from the west as in
the L. The rectangle gives up the notch, so no other block can sit inside
its box, but it is 54 um2 smaller than the L and its own wiring is shorter
(see Power and sign-off figures below). In either floorplan the
estimator must stay against ``ce_*``, because the 360 ps channel budget
assumes short wires between the two.

Outline and abstract
~~~~~~~~~~~~~~~~~~~~

=========================  ==========================================  ==========================================
Item                       L (releases 1.2 to 1.4)                     Rectangle (release 1.5)
=========================  ==========================================  ==========================================
Die                        259.20 x 172.80 um less the                 231.66 x 154.44 um
                           103.68 x 86.40 um notch
Die area                   35,831.8 um2                                35,777.6 um2
Core                       The die less 1.08 um on every edge,         The die less 1.08 um on every edge,
                           notch edges included                        229.50 x 152.28 um (34,948.3 um2)
OVERLAP polygon            The L, six corners                          The rectangle, four corners
Obstructions               M1 to M8 inside the L, the notch open       M1 to M8 over the whole rectangle
Obstruction rectangles,    20,513, 3,070, 1,802, 1,561, 858, 817,      14,414, 2,242, 1,616, 1,440, 840, 745,
M1 to M8                   223, 6 (release 1.2)                        236, 1
Supply pins                12 M9 straps per net, 1.6 um wide, five     11 M9 straps per net, 1.6 um wide, each
                           of them ending at the notch                 over the core's full height
Liberty ``area``           19,040.2 um2 (releases 1.2 and 1.3)         18,924.7 um2
=========================  ==========================================  ==========================================

The figures are those of the hand-off LEFs and Liberty views, and the
rectangle counts come from the LEF comparison that ``make views-rect``
writes. Both abstracts keep every drawn shape in a 2 um band along the
die's edges, where the pins are, and block all of M1 to M8 inside that
band. Neither has an obstruction on M9, which carries only the supply pins.
The rectangle's OVERLAP polygon is its own box, so a placer or checker that
compares bounding boxes sees the true footprint. The abstract still names
the OVERLAP layer, so a top whose technology LEF lacks one must declare it,
as for the L.

Pins
~~~~

The derivative's LEF has every pin of release 1.2's, with the same name,
layer and shape, and ``make views-rect`` fails if one differs or is added.
Only the places change:

==========================  =====  =====  ===========================================  ===========================================
Pins                        Count  Layer  L                                            Rectangle
==========================  =====  =====  ===========================================  ===========================================
``ce_*``                    300    M4     Notch edge (x = 155.52), y 88.38 to 160.14   East edge (x = 231.66), y 79.21 to 150.97
``out_*``                   148    M5     South edge, x 158.56 to 196.96               South edge, x 148.96 to 178.04
``re_*``, ``core_rst_n``    269    M6     West edge, y 34.64 to 85.07                  West edge, y 34.00 to 85.07
``core_clk``                1      M6     West edge, y 86.42                           West edge, y 87.06
``ring_*``                  72     M6     West edge, y 115.92 to 125.01                West edge, y 115.41 to 125.01
``test_mode``, ``scan_*``   18     M6     West edge, y 127.18 to 170.70                West edge, y 127.18 to 152.40
==========================  =====  =====  ===========================================  ===========================================

Places are the pin centres of the two hand-off LEFs, in um from the die's
lower left corner, and the north edge has no pins in either outline. The
``ce_*`` pins cover the same 71.76 um at the same 0.24 um pitch in both. In
the L their shapes stand 0.096 um back from the notch's edge, and in the
rectangle they reach the die's edge. On the west edge the groups keep the
L's order from south to north, but each pin lies beside the registers it
serves, so the order of the bits inside a group is not the L's. For
example, ``re_tdata[0]`` is at y = 35.15 um in the rectangle and at y =
35.92 um in the L. The top's pin assignment must therefore be taken from
the derivative's own LEF.

Constraints
~~~~~~~~~~~

The derivative's hand-off ``func.sdc`` and ``shift.sdc`` are release 1.3's
line for line, with the same budgets, uncertainties, derates, exceptions
and modes. Only the reference pins differ, together with the comments that
name the layout and give the reference arrivals:

==========  ===============================================  ===============================================
Clock       L, release 1.3                                   Rectangle
==========  ===============================================  ===============================================
core_clk    ``u_lanes.g_lane[0].u_lane.ir_low[3]$_DFF_P_``   ``u_apply.g_output[5].value[3]$_DFF_P_``
            ``/CLK``, 259.0, 196.6 and 161.8 ps              ``/CLK``, 233.4, 176.5 and 145.1 ps
ring_clk    ``u_cfg_sync.settings_bus[20]$_DFFE_PP_/CLK``,   ``u_ring.spare_data[3]$_DFFE_PP_/CLK``,
            91.9, 69.0 and 56.5 ps                           89.7, 66.9 and 54.5 ps
==========  ===============================================  ===============================================

The arrivals are at SS, TT and FF. The rectangle's ``core_clk`` tree is
shorter, so the port budgets count from an edge 25.6 ps earlier at SS and
16.7 ps earlier at FF than in the L.

Timing views
~~~~~~~~~~~~

The Liberty views are written as the L's are, one corner at a time. The
tables below compare the hand-off Liberty of release 1.3 with the
derivative's at SS and FF. Each figure is the entry at the smallest index
of its table, that is a transition of 0 ps on the clock and the data pin
and, for an output, a load of only the pin's own capacitance (nothing
outside the macro). Setup, hold and late output delay take the larger of
the rise and fall entries, and early output delay the smaller. "Worst bit"
is the largest value over the bus, or the smallest for an early delay.
Every time is in ps against the rising edge of ``core_clk`` at the pin.
Release 1.2's views agree with release 1.3's within 0.3 ps on every arc
below and within 0.8 ps on the minimum period.

========================  =====  =========  =========  =========  =========
Input                     Arc    L, SS      Rect, SS   L, FF      Rect, FF
========================  =====  =========  =========  =========  =========
``re_tdata[0]``           setup  -98.5      -108.2     -76.8      -77.3
``re_tdata[0]``           hold   181.9      183.5      126.9      124.3
``re_tdata``, worst bit   setup  -67.3      -37.9      -64.3      -48.8
``re_tdata``, worst bit   hold   213.8      192.9      139.1      126.1
``re_tvalid``             setup  50.3       104.0      6.9        33.4
``re_tvalid``             hold   192.8      166.4      129.6      110.3
``ce_tdata[0]``           setup  -97.3      -83.8      -77.2      -67.6
``ce_tdata[0]``           hold   174.3      163.6      125.8      115.8
``ce_tdata``, worst bit   setup  -63.5      -53.5      -67.2      -56.2
``ce_tdata``, worst bit   hold   203.7      184.7      135.7      123.5
``ce_tvalid``             setup  156.4      151.9      47.6       62.8
``ce_tvalid``             hold   191.3      90.9       126.6      63.4
``out_tready``            setup  65.2       59.6       8.8        7.6
``out_tready``            hold   184.0      157.5      130.5      105.3
``core_rst_n``            setup  -149.8     -125.5     -105.3     -92.4
========================  =====  =========  =========  =========  =========

A negative setup time means that the data may arrive after the clock edge
at the pin, because the tree delays the clock more than the input path
delays the data. Both outlines give ``core_rst_n`` a setup arc and no
hold arc.

==========================  =====  =========  =========  =========  =========
Output                      Delay  L, SS      Rect, SS   L, FF      Rect, FF
==========================  =====  =========  =========  =========  =========
``out_tdata[0]``            late   361.4      339.1      213.7      200.7
``out_tdata[0]``            early  339.7      318.0      202.5      189.7
``out_tdata``, worst bit    late   373.5      353.5      219.8      208.2
``out_tdata``, worst bit    early  337.4      315.4      200.9      188.5
``out_tvalid``              late   383.6      370.3      223.3      210.3
``out_tvalid``              early  358.0      347.9      211.9      200.1
``re_tready``               late   423.6      383.5      239.7      219.4
``re_tready``               early  396.9      351.8      228.7      207.0
``ce_tready``               late   431.5      481.8      246.0      263.7
``ce_tready``               early  399.0      446.8      234.2      249.6
==========================  =====  =========  =========  =========  =========

The output pin's own capacitance differs between the outlines (for
``ce_tready``, 15.73 fF in the L and 1.19 fF in the rectangle), so a top
with long wires on an output should read the tables at its own load.

The Liberty also gives the clock pin's insertion delay, as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``core_clk``,
and the minimum period:

=========================================  =========  =========  =========  =========
``core_clk``                               L, SS      Rect, SS   L, FF      Rect, FF
=========================================  =========  =========  =========  =========
Insertion delay, late                      276.4      245.4      173.4      156.6
Insertion delay, early                     221.3      190.2      142.8      115.0
Minimum period                             890.0      889.2      495.9      503.1
Mean arrival at the registers (hand-off    259.0      233.4      161.8      145.1
SDC)
=========================================  =========  =========  =========  =========

The rectangle's insertion delay is about 31 ps shorter at SS and 17 to 28 ps
at FF, so most arcs move earlier. The outputs leave 10 to 45 ps sooner, and most
inputs need less hold time. A top that balances its own clock tree against
the macro's ``core_clk`` pin must take the new insertion delays. A few arcs
move the other way. ``ce_tready`` leaves about 50 ps later at SS (18 ps at
FF), ``re_tvalid`` needs its data 54 ps earlier at SS, and ``ce_tdata[0]``
and the worst bits of ``ce_tdata`` and ``re_tdata`` need theirs 10 to 29 ps
earlier at SS. Every port still meets its budget in sign-off of the
recovered derivative (run 25), where ``ce_tready`` keeps 234.6 ps of setup
slack at SS and 106.8 ps of hold slack at FF (318.0 and 76.7 ps in release
1.3).

Power and sign-off figures
~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is that of the workload at TT, and the drop is the static drop of
the worse rail.

==============================  ====================  ====================  ====================
Figure                          L, release 1.3        Rectangle, closed     Rectangle, recovered
                                (run 20)              (run 25)              (run 25)
==============================  ====================  ====================  ====================
Power                           54.33 mW              54.23 mW              54.12 mW
Clock power                     3.03 mW               2.91 mW               2.91 mW
Leakage                         1.053 mW              1.076 mW              1.053 mW
Static drop                     0.92% (6.5 mV)        0.80% (5.6 mV)        0.80% (5.6 mV)
Routed wire                     406,728 um            398,809 um            398,809 um
Mean ``core_clk`` arrival, SS   259.0 ps              233.4 ps              233.4 ps
Skew, SS                        37.4 ps               26.7 ps               26.7 ps
Worst setup slack, SS           +15.1 ps              +37.9 ps              +15.2 ps
Worst hold slack, FF            +2.9 ps               +4.1 ps               +4.1 ps
==============================  ====================  ====================  ====================

The recovered derivative is the one handed off. It draws 0.21 mW less than
release 1.3 at the same leakage, about half of it in the clock, and its
routed wire is 1.9% shorter. Its drop of 0.80% leaves 2.2% of the supply
for the SoC's grid and bumps, where the L leaves 2.08%. Leakage recovery
costs the derivative 22.7 ps of setup slack at SS and leaves hold as it
was.

Wide-RAM derivative
-------------------

Release 1.6 is release 1.3's function at 1105.92 MHz in the L, with five
RAM macros in place of eight. It is meant for an SoC whose memories are
built around 256-bit macros and which counts leakage per instance. The
derivative was laid out on base layers of its own, from synthesis up, and
``make views-wide`` writes its views into ``build/wide/views`` from its
recovered layout (``build/wide/eco/recovered.def``). Ports, pins, clocks,
port budgets, ring, resets, scan and spare rules are release 1.3's, so the
rest of these notes holds for it. What changes for the SoC is the RAM set,
the power and leakage figures and the figures of the timing views.

RAM set
~~~~~~~

=========================  ===============================  ===============================
RAMs                       Releases 1.2 to 1.5              Release 1.6
=========================  ===============================  ===============================
RE buffer                  ``u_re_ram0``, ``u_re_ram1``,    the same
                           two ``fakeram_256x128``
Channel-estimate buffer    ``u_ce_ram0`` to ``u_ce_ram3``,  ``u_ce_ram0``, ``u_ce_ram1``,
                           four ``fakeram_256x128``         two ``fakeram7_256x256``
Reorder buffer             ``u_rob_ram0``, ``u_rob_ram1``,  ``u_rob_ram0``, one
                           two ``fakeram_256x64``           ``fakeram_256x128``
Macros, area               8, 9,831.4 um2                   5, 9,799.4 um2
=========================  ===============================  ===============================

Each merged macro takes the two halves of a pair that shared its address
and enables, the former low macro in the low bits. Every RAM is a
single-port memory with one read-write port, read data one cycle after the
access, and a write that returns the old word, as before.

The design needs nothing more of its memories than that read latency. Each
wrapper registers its macro's read data on the next edge, and the unit that
asked for the word takes it from there on the edge after, so no word is
used after the cycle in which it arrives. A memory may drive anything on
its output while it is not enabled. The testbench passes every run in four
states with memory models that drive X then, on both RAM sets, and fails
with models that deliver the word one cycle late (``make
wide-read-hold-x``). This holds for every configuration of the macro, the
eight-RAM ones included. Gate-level simulation with the kit's behavioural
views will show the wrappers' read registers unknown between reads, which
is expected.

Which macro to take
~~~~~~~~~~~~~~~~~~~

Both macros have the same outline, pins, constraints and function, so a
floorplan can take either without change. The eight-RAM macro suits an
SoC whose memory compiler or library offers 256x128 and 256x64 memories.
The five-RAM macro suits one that builds around 256-bit memories, and it
saves three memory instances, with their periphery, leakage and test
collars, per macro. The abstract views give every RAM the same leakage
(128.9 uW at TT) and the same clock energy (1.345 pJ per clock edge)
whatever its size, so the figures below overstate the saving. A compiled
256x256 memory holds the bit cells of two 256x128 memories, and the SoC's
own memory views decide the real difference.

Outline, pins and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's LEF has release 1.2's outline and all 810 of its pins,
the supply pins included, with the same name, layer, shape and place, and
``make views-wide`` fails if one differs
(``build/wide/views/lef_compare.txt``). Only the obstructions differ, on
M1 to M7. The hand-off ``func.sdc`` and ``shift.sdc`` are release 1.3's
line for line but for the reference pins, ``u_idft.beat_store[1077]`` for
``core_clk`` (247.9, 187.8 and 154.5 ps at SS, TT and FF) and
``u_ring.o_data[2]`` for ``ring_clk`` (90.2, 67.5 and 55.0 ps).

Timing views
~~~~~~~~~~~~

The tables give the same entries as those of the rectangular derivative
above, from release 1.2's hand-off Liberty (within 0.3 ps of release 1.3's
on every arc) and the derivative's.

========================  =====  =========  =========  =========  =========
Input                     Arc    L, SS      Wide, SS   L, FF      Wide, FF
========================  =====  =========  =========  =========  =========
``re_tdata[0]``           setup  -98.5      -113.5     -76.8      -79.0
``re_tdata[0]``           hold   181.9      194.7      126.9      128.6
``re_tdata``, worst bit   setup  -67.3      -54.5      -64.3      -55.2
``re_tdata``, worst bit   hold   213.8      208.2      139.1      133.3
``re_tvalid``             setup  50.3       99.7       6.9        24.3
``re_tvalid``             hold   192.8      180.7      129.6      122.5
``ce_tdata[0]``           setup  -97.3      -101.2     -77.2      -78.3
``ce_tdata[0]``           hold   174.3      185.3      125.8      128.1
``ce_tdata``, worst bit   setup  -63.5      -67.7      -67.2      -63.5
``ce_tdata``, worst bit   hold   203.7      206.4      135.7      135.9
``ce_tvalid``             setup  156.4      164.9      47.6       48.9
``ce_tvalid``             hold   191.3      171.7      126.6      122.7
``out_tready``            setup  65.0       68.4       8.8        9.2
``out_tready``            hold   183.8      176.3      130.4      120.9
``core_rst_n``            setup  -149.8     -132.6     -105.3     -91.3
========================  =====  =========  =========  =========  =========

==========================  =====  =========  =========  =========  =========
Output                      Delay  L, SS      Wide, SS   L, FF      Wide, FF
==========================  =====  =========  =========  =========  =========
``out_tdata[0]``            late   361.4      359.4      213.7      210.3
``out_tdata[0]``            early  339.7      337.9      202.5      199.4
``out_tdata``, worst bit    late   373.3      373.5      219.7      216.7
``out_tdata``, worst bit    early  337.4      334.8      200.8      198.2
``out_tvalid``              late   383.4      381.7      223.2      219.1
``out_tvalid``              early  357.7      352.5      211.8      206.0
``re_tready``               late   423.6      391.7      239.7      220.6
``re_tready``               early  396.9      364.5      228.7      209.9
``ce_tready``               late   431.5      441.3      246.0      245.2
``ce_tready``               early  399.0      409.7      234.2      232.5
==========================  =====  =========  =========  =========  =========

=========================================  =========  =========  =========  =========
``core_clk``                               L, SS      Wide, SS   L, FF      Wide, FF
=========================================  =========  =========  =========  =========
Insertion delay, late                      276.4      264.7      173.4      165.4
Insertion delay, early                     221.3      215.8      142.8      131.1
Minimum period                             889.2      889.0      495.9      492.2
Mean arrival at the registers (hand-off    259.0      247.9      161.8      154.5
SDC)
=========================================  =========  =========  =========  =========

The derivative's tree is about 11 ps shorter at SS and 7 ps at FF, so most
arcs move a little earlier. ``re_tvalid`` needs its data 49 ps earlier at
SS, and ``ce_tready`` leaves about 10 ps later at SS. Every port meets its
budget in the derivative's sign-off runs.

Power and sign-off figures
~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is that of the workload at TT, and the drop is the static drop of
the worse rail.

==============================  ====================  ====================  ====================
Figure                          L, release 1.3        Wide, closed          Wide, recovered
                                (run 20)              (run 31)              (run 31)
==============================  ====================  ====================  ====================
RAM macros                      8                     5                     5
Power                           54.33 mW              44.34 mW              44.20 mW
Clock power                     3.03 mW               2.72 mW               2.72 mW
Leakage, RAMs included          1.053 mW              0.694 mW                 0.666 mW
Static drop                     0.92% (6.5 mV)        0.62% (4.35 mV)       0.62% (4.35 mV)
Routed wire                     406,728 um            356,165 um            356,165 um
Worst setup slack, SS           +15.1 ps              +26.9 ps              +15.4 ps
Worst hold slack, FF            +2.9 ps               +0.9 ps               +0.9 ps
==============================  ====================  ====================  ====================

The recovered derivative is the one handed off. Of the 10 mW less power,
about 8.9 mW is the clock energy that the abstract views charge three more
RAMs in the L, and the rest is shorter wire. The leakage falls by
0.387 mW, three RAMs of the abstract views, while the cells' own leakage at
SS is release 1.3's (0.217 against 0.216 mW). Both falls are figures of
the abstract views and must be taken again with the SoC's memory views.

Metal-only changes
------------------

A fix that must keep the base layers is made as a patch on the released
recovered layout, and release 1.3 is made so. The RTL, testbench and model
changes are patches in ``eco/r13/`` that make applies to a copy, so the
released RTL stays as it is and make still rebuilds release 1.2. ``make
r13`` runs the whole procedure:

1. ``make r13-source`` copies ``rtl/``, ``model/`` and ``tb/`` to
   ``build/r13/source`` and applies ``eco/r13/*.patch``. ``make r13-bench``
   runs the patched testbench, and ``make r13-synth`` synthesizes the copy
   with the release's own settings.
2. ``make eco-patch`` compares the released netlist with the new one by
   simulation of 65,536 patterns, lists the changed and new registers, and
   builds the smallest change it finds. An old net that feeds only changed
   registers (a write enable, say) gets one new function on all its loads.
   Otherwise one pin of the gate driving D is rewired, and failing that,
   the register's whole new cone is built. New logic is cut where it meets
   nets that the layout already has, and is mapped onto the spare
   functions. Only the mapping is proved at this step.
3. The assignment puts each gate on the nearest free spare of its function,
   and each new register on the nearest spare flop, with its clock moved to
   the leaf net that its neighbours use and the flop stitched into their
   scan chain ahead of the chain's nearest flop. If a function runs short
   near the patch, it is barred and the patch is mapped again, up to six
   rounds (``build/r13/layout/logs/assign.log``). No spare is taken from
   an island with a cell within 3 um of the die's edges (islands 16, 30 to
   34, 39, 45, 46 and 51), because the abstract keeps every drawn shape of
   a 2 um band along the edges, and an island's spares share its tie net.
4. The edits are made on ``build/eco/recovered.odb``. Then, in a scratch
   session, every other net is fixed wiring and the touched nets are routed
   on M2 to M5 only, with the 2 um edge band blocked. A touched net whose old wiring reaches above M5 keeps
   it: the branches to pins it lost are cut back to the held layers, and
   its new pins are joined to one of its old pins. The routes are spliced
   into the DEF, and the router's rule check runs around every rerouted
   net. ``build/r13/layout/eco.{def,odb,v,gds}`` is the result.
5. The patched netlist is simulated again against the changed netlist, the
   equivalence checker is run on it against the changed RTL (``make
   equiv-eco``), the spare islands are listed, and ``make mask-compare``
   compares each GDS layer with release 1.2 and fails if a held one
   changed.
6. ``make signoff-r13`` runs ``signoff/lomnica_pucch_r13.toml``. Its frozen
   check holds cells, places, fill, pins, outline and the masks from V5 to
   M9 to release 1.2, and its equiv check proves the patched netlist against
   the changed synthesized one.
7. ``make own-checks-r13`` runs the scan shift on the patched netlist and
   the mask comparison, and ``make views-r13`` writes the views into
   ``build/r13/views`` and checks that the LEF is release 1.2's.
8. ``make r13-drc-cover`` runs sign-off's DRC with the seeds in
   ``eco/r13/drc_seeds.txt`` and lists the windows over the change that
   the draws reached. For windows that no draw reaches, the flow's KLayout
   deck runs on clips of both layouts and stands in (``make
   drc-window-check``), and the target still fails.

For a later fix, put its patches in a folder of their own beside
``eco/r13/``, give it its own sign-off configuration on the model of
``signoff/lomnica_pucch_r13.toml``, and start it from the layout of the
release it changes.

Hand-off views
--------------

``make views`` writes every view into ``build/views`` from the recovered
layout (``build/eco/recovered.def`` and its netlist), ``make
views-fast`` the same views of the 1228.8 MHz grade into
``build/fast/views`` from its recovered layout, and ``make views-rect``
those of the rectangular derivative into ``build/rect/views``, together
with the comparison of its LEF with release 1.2's
(``build/rect/views/lef_compare.txt``), and ``make views-wide`` those of
the wide-RAM derivative into ``build/wide/views``, with the full comparison
of its LEF's outline and pins with release 1.2's. Each view is rewritten
when the layout's content changes, and ``make signoff`` rebuilds the layout
and the views from the committed files.

==================================  =================================================  ==============================
View                                Written from                                       By
==================================  =================================================  ==============================
``lomnica_pucch.gds``               The recovered layout's GDS, merged with the kit's  The recovery ECO (copy)
                                    cell layouts; the RAMs are empty
``lomnica_pucch.lef``               An abstract of the DEF, cut to the L, with the     ``flow/views.tcl``,
                                    inside closed on M1 to M8                          ``flow/lef_outline.py``
``lomnica_pucch.v``                 The recovered netlist, scan included               Copy
``lomnica_pucch_all_corners.spef``  One extraction of the DEF with the kit's rules     ``flow/views.tcl`` in OpenROAD
                                    and via resistances
``lomnica_pucch_SS.lib``,           A timing model of each corner in a session of      ``flow/views.tcl``
``_TT.lib``, ``_FF.lib``            its own, from the SPEF and ``model.sdc``
``func.sdc``, ``shift.sdc``         ``constraints/`` with the reference pins written   ``flow/reference_pins.tcl``,
                                    out                                                ``flow/handoff_sdc.py``
``model.sdc``                       ``func.sdc`` without ``set_driving_cell``          ``flow/views.mk``
``model/``                          The bit-exact model                                Copy
==================================  =================================================  ==============================

The kit has one set of extraction rules, so one SPEF serves the slow, typical
and fast corners alike. Sign-off extracts the layout the same way.

``make handoff-timing`` loads the netlist, the SPEF and each hand-off SDC in
OpenSTA with only the kit's Liberty, one mode and corner a session, and sets
the worst setup and hold slack beside the recovered layout's sign-off
figures (``build/views/timing/comparison.txt``).

Low-power derivative
--------------------

Release 1.7 is release 1.3's function at 1105.92 MHz in the L with the
eight RAMs, built to draw less at the workload. It was laid out on base
layers of its own, from synthesis up, and ``make views-lp`` writes its
views into ``build/lp/views`` from its recovered layout
(``build/lp/eco/recovered.def``). Ports, pins, clocks, port budgets, ring,
resets, scan, spare rules and the RAM set are release 1.3's, so the rest of
these notes holds for it. What changes for the SoC is the power at the
workload and the figures of the timing views.

Power
~~~~~

Thirteen more clock gates stop 1,570 registers that release 1.3 clocks on
every cycle: each RAM wrapper's read register now loads only in the cycle
after its macro was enabled, and each ingest's beat registers only on an
accepted beat. At the workload, with the same activity source and scripts
for both (``make power-compare``), the standard cells draw 17.1% less:

================  ============  ============  =======
Class (mW, TT)    Release 1.3   Release 1.7   Change
================  ============  ============  =======
Clock tree        2.962         2.209         -0.753
Clock gates       0.069         0.078         +0.008
Register clock    4.288         2.677         -1.610
Register data     2.612         2.344         -0.268
Combinational     5.119         5.161         +0.042
Standard cells    15.050        12.469        -2.581
RAM macros        24.833        24.833        0
================  ============  ============  =======

The RAM row is the kit's abstract views, which charge 1.345 pJ on every
clock edge whatever the enable, and sign-off adds its own estimate of 2 mW
for each 256x128 macro and 1.2 mW for each 256x64 one. Neither changes
with the derivative, since the RAMs' clock pins are clocked on every cycle
as before. A compiled memory gates its own clock with its chip enable, so
with the SoC's memory views the RAMs' share falls in both releases alike,
by the share of cycles without an access (the channel RAMs are enabled in
13% of issue cycles, the RE and reorder RAMs in 2%).

Memories
~~~~~~~~

The memories see no change. Their clock pins are on the register tree as
before and no gate stands in front of them, so nothing more is asked of
them than release 1.3 asks: read data one cycle after the access, and
anything on the output while the memory is not enabled. The wrappers' read
registers now sample the output only in the cycle after an access, so
gate-level simulation with the kit's behavioural views no longer shows them
unknown between reads.

Outline, pins and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's LEF has release 1.2's outline and all 810 of its pins,
the supply pins included, with the same name, layer, shape and place, and
``make views-lp`` fails if one differs (``build/lp/views/lef_compare.txt``).
Only the obstructions differ, on M1 to M7. The hand-off ``func.sdc`` and
``shift.sdc`` are release 1.3's line for line but for the reference pins,
``u_ldl.second_step[5]`` for ``core_clk`` (254.8, 193.3 and 158.7 ps at
SS, TT and FF) and ``u_ring.hit_write`` for ``ring_clk`` (89.5, 66.8 and
54.4 ps). The views timed in plain OpenSTA read the functional mode's
setup and hold within 0.6 ps of sign-off.

Inputs take more hold delay than in release 1.3, since the ingests' beat
registers are behind a gate, and their setup margin at SS falls from +51.0
to +24.6 ps at ``re_tuser[0]``. The budgets of the interface page hold
unchanged.
