lomnica-pucch specification
===========================

lomnica-pucch separates up to four PUCCH format 4 users that share one
resource block. For every data RE it builds the joint MMSE filter across
eight antennas, applies it, and once a data symbol is complete it removes
each user's transform precoding with a 12-point IDFT. Cover-code
despreading and UCI decoding happen downstream. The block is one flat ASAP7
hard macro, ``lomnica_pucch``, on a 1105.92 MHz core clock (904.22 ps, nine
times the 122.88 MHz sample rate) and a 100 MHz register-ring clock. The SoC
carries four instances, one per 100 MHz carrier.

The ports, streams and registers are specified in the interface document,
the arithmetic bit by bit in the arithmetic document, and the connections
between units in the units document. This page covers the data flow, the
schedule, memories, clocks, floorplan, power and test.

Data flow
---------

A PRB of 14 symbols carries DMRS in symbols 1, 5, 8 and 12 (TS 38.211,
section 6.4.1.3.3.2, 14 symbols with additional DMRS), so it has 10 data
symbols, 120 data REs and 4 x 12 x 4 = 192 channel vectors. The two input
streams are independent and are paired by the PRB sequence number that each
carries on ``tuser``.

============  ==================  ===========================================================
Unit          Module              Work
============  ==================  ===========================================================
RE ingest     ``re_ingest``       Writes each 256-bit beat as two words into the RE bank of its PRB
CE ingest     ``ce_ingest``       Writes each vector into a bank's low and high RAM in one cycle, keeps the noise variance and number per bank
Sequencer     ``pucch_seq``       Pairs halves, snapshots settings, issues one RE every ``ISSUE_CYCLES`` cycles, counts status
Filter lanes  ``filter_lanes``,   Interpolation, Gram matrix with noise loading, matched filter on complex MAC lanes
              ``cmac_lane``
Normalizer    ``gram_norm``       Power-of-two shifts of the Gram matrix and of the matched filter to 24 bits
Inversion     ``ldl_inv``,        LDL^H with clamped pivots, seed-table reciprocal with one Newton step, two REs interleaved
              ``recip_unit``
Apply         ``mmse_apply``      Forward substitution, scaling, back substitution, exponent correction to Q3.13
Reorder       ``deprecode_buf``   Holds filter outputs until a data symbol is complete
De-precoding  ``idft12``          3 x 4 prime-factor IDFT with 1/sqrt(12) scaling, four users per symbol
Framer        ``out_framer``      128-bit AXI4-Stream master, one beat per time sample of four users
Ring          ``ring_node``,      Ring stop with the registers, and the crossings of settings and status
              ``cfg_sync``
============  ==================  ===========================================================

Every issued RE carries a context (``re_ctx_t``) with its PRB's sequence
number, RE index, slot, user mask and noise loading, so every unit works on
the values of the PRB it belongs to, even while the next PRB's settings are
already in the ring (review finding R2).

Schedule and sizing
-------------------

The sizing parameter is ``ISSUE_CYCLES``, allowed from 48 to 96 and set in
``pucch_pkg``. A PRB takes 120 x ``ISSUE_CYCLES`` cycles. Trial synthesis
of the full RTL gave 64,015 cells at 48, 53,118 at 64 and 49,657 at 96, so
the design runs at 96, the end of the range nearest the planned 50,000
cells. A PRB then takes 11,520 cycles (10.4 us), and the block issues one RE
of all users every 96 cycles.

Per RE the lanes perform 64 complex-by-real MACs of interpolation (32 values
of two taps), 80 complex MACs for the ten distinct Gram entries and 32 for
the four matched-filter entries. Work goes to lanes in whole entries, so
the busiest of N lanes needs ``2 ceil(32/N) + 8 ceil(14/N)`` cycles, plus 10
cycles of operand reads and pipeline fill. ``FILTER_LANES`` is the smallest N
for which this fits in ``ISSUE_CYCLES``, and an elaboration-time check fails
the build otherwise:

==============  =======  =====================  ==================  ===========
ISSUE_CYCLES    Lanes    Formula (cycles)       Schedule (cycles)   PRB cycles
==============  =======  =====================  ==================  ===========
48              5        48                     48                  5,760
64              4        58                     56                  7,680
96              3        72                     72                  11,520
==============  =======  =====================  ==================  ===========

The lanes read the two RE words in the first two steps after an issue and
each channel word once per pass of the lanes, user by user and DMRS ``m0``
before ``m1``. Every read of an RE is made within ``ISSUE_CYCLES`` cycles of
its issue, so the sequencer releases a PRB's banks ``ISSUE_CYCLES`` cycles
after its last issue. Each lane is one complex 16x16 multiplier of two
stages feeding two 40-bit accumulators, and the first product of an entry
loads a preset (zero, the rounding constant or the noise loading) in place
of the old sum, so no cycle is lost between entries.

The normalizer takes 28 cycles, the inversion 62 and the apply stage 61,
each from its input to its output and the same at every interval. The
inversion holds at most two REs and works in two halves (columns 0 and 1,
then 2 and 3) on one shared multiply-accumulate datapath and one reciprocal
unit. Each column's pivot, reciprocal and update fit in 19 cycles, within
``ISSUE_CYCLES``/2 at 48:

======  =============  ============  ==============  ===========  =======
Column  Pivot request  Reciprocal    Products        Last write   Span
======  =============  ============  ==============  ===========  =======
0       1              1 to 8        9 to 14         17           1 to 17
1       19             19 to 26      15 to 29        32           15 to 32
2       36             36 to 43      30 to 45        48           30 to 48
3       54             54 to 61      46 to 51        61           46 to 61
======  =============  ============  ==============  ===========  =======

Cycles count from the RE's arrival at the inversion. Columns overlap, since
products that a later pivot needs are formed as soon as their operands
exist.

The IDFT runs the 3 x 4 prime-factor form on one real multiplier. A symbol
of four users takes 297 cycles, and through the reorder buffer its last
sample leaves 317 cycles after its last write, against the 12 x
``ISSUE_CYCLES`` (576 at 48) that the next symbol allows.

Accuracy
--------

The arithmetic is given bit by bit in the arithmetic document, and the RTL
matches the model in ``model/`` exactly. Against a floating-point MMSE on the
same inputs, over 0 to 30 dB SNR per antenna (the noise variance field
carries the noise power in units of 2^-28), one to four users and spreading factors 2 and 4, the output
error grows by at most 0.01 dB from 15 dB up. Below 15 dB the Q1.15 output
clips the noisiest samples (5.5% of values at 0 dB with four users, none
from 20 dB up), which lowers the error but cuts soft values at 1.41 times
the QPSK level. No value saturates at the reorder-buffer input, whose
largest part in 60 PRBs per case at 0 to 10 dB was 3.76 against the Q3.13
limit of 4. The table is in the model's notes and comes from ``make
model-loss``.

Memories
--------

All eight RAMs are the kit's ``fakeram`` macros at full size, each behind a
wrapper that registers its read data beside the macro. Each has one
read-write port, and the banking keeps a bank from being written and read
in the same cycle.

=========================  =================  =========================================  ===========================
Instances                  Macro              Contents                                   Address
=========================  =================  =========================================  ===========================
u_re_ram0, u_re_ram1       fakeram_256x128    Received REs of one PRB per RAM            2 n + half, 240 words
u_ce_ram0 to u_ce_ram3     fakeram_256x128    Channel estimates, two RAMs per bank       4 (12 m + k) + u, 192 words
u_rob_ram0, u_rob_ram1     fakeram_256x64     Filter outputs, users 0 and 1, 2 and 3     128 slot + n, two slots
=========================  =================  =========================================  ===========================

The reorder RAMs are written by the apply stage once per RE and read by the
IDFT. The write cannot wait, so it has priority, and a read that meets it
waits one cycle (review finding R6).

Clocks, resets and modes
------------------------

=========  ======  ============  ==========  ===============================
Clock      Source  func          shift       Domain
=========  ======  ============  ==========  ===============================
core_clk   port    904.22 ps     10 ns       Everything but the ring stop
ring_clk   port    10 ns         10 ns       Ring stop, registers, ring side of the crossings
=========  ======  ============  ==========  ===============================

The two clocks are asynchronous. Settings and status cross as held buses
with a four-phase request and acknowledge through two-flop synchronizers,
repeated continuously, so a reset of either side recovers on the next
transfer (review finding R3). Each held bus is bounded in the SDC by a
maximum delay of 0.9 ns. Each domain has its own reset synchronizer, and
``test_mode`` bypasses both so that scan controls the resets. Minimum reset
lengths are given in the interface document.

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and both clocks run at 100 MHz. Setup uncertainty is 27 ps and hold
uncertainty 8 ps on every clock in both modes. Setup is timed at SS (0.63 V,
100 C) and hold at SS and FF, with 5% derates on cells and nets and 10% on
the RAMs, whose views are typical only.

Floorplan
---------

The outline is an L: a 3:2 bounding box whose northeast corner, 40% of the
width by half the height, is cut out for the uplink channel estimator's
macro. The core follows from 53% utilization, counted as the standard-cell
area of the scan netlist plus 9,831 um2 of RAMs over the area of the L.

.. code-block:: text

    y=H  +----------------------------------+
         | filter lanes | CE RAM pairs |ce_ |<- ce_* pins on the notch edge
         |              | facing their |in- |     notch (channel estimator)
         |              | channels     |gest|
    H/2  |              +--------------+----+----------------------------+
   re_* >| RE RAM x2 | lanes | normalizer,   | apply | reorder RAM x2,    |
   ring >| ring, CDC |       | LDL^H (elbow) |       | IDFT, framer       |
    y=0  +---------------------------------------------------------------+
                                                        out_* pins (south)

The channel RAMs stand in two pairs facing a shared channel in the upper leg
near the notch edge, with a strip of about 10 um for ``ce_ingest`` between
the notch edge and the first RAM. The lanes sit west of the channel RAMs,
since they take eight channel vectors but only one received vector per RE,
and continue into the lower leg. The elbow stays free of macros and holds
the normalizer and the inversion. Every ``fakeram`` has its pins on its left
edge, so each RAM is oriented to face the logic that reads and writes it.

The outline was fixed at RTL freeze from the scan netlist: 8,654.8 um2 of
standard cells (each flop counted at its scan twin's area) and 9,831.4 um2
of RAMs at 53% of the L-shaped core give a die of 259.20 x 172.80 um with a
notch of 103.68 x 86.40 um. The core is the die less 1.08 um on every edge,
34,903 um2 of L. The two channel-RAM pairs stand one halo (1.08 um) apart,
because touching macro edges break the M4 spacing rule. The floorplan check
holds each region to at most 60% of its row area after placement:

========================  ====================  ==================
Region                    Row area (um2)        Cell density
========================  ====================  ==================
RE RAM column             979                   28.9%
Upper leg, lanes          4,644                 35.7%
Channel RAMs and strip    2,060                 11.2%
Lower leg, elbow          9,078                 45.7%
Under the notch           7,008                 39.6%
========================  ====================  ==================

Densities are from the placement of run 6, before the clock tree and hold
repair. Cells, taps and RAMs then fill 54.2% of the L.

Power and clock
---------------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps
that also cross the RAMs' M4 supply pins, and M7, M8 and M9 straps, with
the block's supply pins on M9. The static drop budget is 3% of the supply
per rail at the workload's power, with 2 mW per 256x128 RAM and 1.2 mW per
256x64 RAM. These RAM figures are estimates, since the RAMs are abstract.

==========  =========  ===========  ==========================================
Layer       Width      Pitch        Role
==========  =========  ===========  ==========================================
M1, M2      0.018 um   0.54 um      Rails on every row
M5          0.216 um   5.4 um       Pairs, also across the RAMs' M4 supply bars
M6          0.288 um   5.4 um       Pairs
M7          0.544 um   10.8 um      Pairs, one over the ce_ingest strip
M8          1.6 um     21.6 um      Pairs
M9          1.6 um     21.6 um      Pairs, the block's supply pins
==========  =========  ===========  ==========================================

The drop is mostly in the rails between M5 straps and in the via stacks from
M2 to M5, so M5 and M6 are dense and M7 to M9 only spread the current from
the pins. At the workload's 54.3 mW (TT, RAMs at the figures above) the
sign-off drop analysis, fed at the M9 pins, gives 0.92% (6.5 mV) on the
worst rail (release 1.3, run 20). A top adds its own drop to this, and the two share the 3%.

The core-clock tree is built with the RAMs attached, because taking them off
left the builder 110 ps of register skew against 24 ps. Afterwards each RAM
clock pin moves to its own buffer from the leaf nearest to it, so the RAMs
are clocked ahead of the register mean and hold into the RAMs needs no
buffers. Before the tree, each clock gate is resized from the RTL's ICGx1
to ICGx4. The gate was the slowest stage of every gated branch, and 10,676
of the 12,910 registers sit behind one of the 84 gates. Leaf clusters take
up to 32 sinks over 60 um and aim at 55 ps of slew at SS, so more
neighbouring registers share a leaf. Clock wires are estimated on M5, and
the tree is LVT. Hold is repaired to 0 ps at the tree and route stages, and
to 5 ps in the closure ECO. On the
final layout:

===========  ======  =======  ==========  ==========  =======  ============================
Clock        Corner  Sinks    Mean (ps)   Max (ps)    Skew     RAM pins from register mean
===========  ======  =======  ==========  ==========  =======  ============================
core_clk     SS      12,962   259.0       280.6       37.5     -24.1 to +5.4 ps
core_clk     FF      12,962   161.8       174.8       23.6     -11.8 to -0.7 ps
ring_clk     SS      262      92.3        93.1        1.7      --
ring_clk     FF      262      56.6        57.7        2.3      --
===========  ======  =======  ==========  ==========  =======  ============================

The core_clk figures are from ``make tree-report`` on the closed layout of
release 1.2, on OpenROAD's extraction, and the ring_clk figures from the
ECO stage's clock report. The 12,962 core_clk sinks include the 52 spare
flops. Registers sit 5 to 7 buffer levels below the port. The tree's mean
latency is above the 200 ps that was aimed at: an SLVT tree reached 219 ps
on release 1.1 but added 0.17 mW of leakage at SS, and was not taken
(``runs/r11_tree_hold.rst``).

The core clock enters at the middle of the west edge and is built as a
balanced tree over both legs. Every unit has a clock gate with a test
enable, and the first register of each input stream stays on an ungated
clock so that no beat is lost while a gate opens. The RAM clock pins join
the register tree after it is built. The ring clock has its own small tree
at the west edge.

Test
----

The design has full scan, with seven chains on ``core_clk`` and one on
``ring_clk``, stitched by location after the first placement. The kit's scan
flops have no asynchronous reset, so every register uses a synchronous reset
behind the reset synchronizers.

Spare cells
-----------

The base layers carry spare cells, so that a late functional fix can be
made in metal and vias alone, without new base layers for the four
instances. They stand in 52 islands of 24 cells each (1,248 cells), placed
and fixed by the placement stage from ``flow/spare_plan.txt`` before global
placement.

Reach and pitch
~~~~~~~~~~~~~~~

A spare gate is wired to logic that can be a few tens of micrometres away,
so the pitch follows from what such a wire costs at SS. A signal route on M2
and M3 has about 32 ohm and 0.17 fF per um. At 25 um that is 0.8 kohm and
4.3 fF, which adds about 28 ps to the delay of a NAND2x1 (0.7 fF to 5 fF of
load at 30 ps input slew, from the kit's SS tables) and about 2 ps of wire
delay. So each hop from the logic to a spare and back costs about 30 ps, or
3% of the 904 ps period, about one more gate. We take 25 um (Manhattan) as
the reach: every logic cell must lie within it of an island's centre.

Island centres lie on a staggered grid, rows 25.92 um apart with centres
30.24 um apart along a row and every other row shifted by half that. On an
open plane no point is more than 20.5 um from a centre. A centre whose
island would leave the rows (the notch, a RAM or its halo, the core margin)
moves along its row to the nearest legal place within 15.12 um, or is
dropped: 21 of the 63 grid places moved and 11 were dropped, mostly at the
RAMs. The islands in the RAM channels cut the channel reserve into pieces
above and below them. On the released layout the largest distance from a
logic cell to an island's centre is 23.7 um (``make spare-report``).

Mix
~~~

The mix follows the functions that the netlist uses most, in the forms that
a patch maps onto. AND-OR gates (AO21, AO32, OA332 and the like) make up a
quarter of the logic, but a metal fix cannot choose among many sizes of
them, so the islands hold their inverting forms and plenty of 2-input NAND
and NOR gates, from which any of them is built. A first trial with one OR2
and one AO22 an island ran out of both near the IDFT. A metal fix cannot
resize a cell or change its threshold, so a few cells are LVT for a fix on a
path with little setup slack, and the rest are RVT.

=============  ===================  ===========  ==========================================
Function       Cell                 Per island   Use
=============  ===================  ===========  ==========================================
Inverter       INVx1 RVT            3            Inversion in any mapped patch
Inverter       INVx2 LVT            1            A faster stage or a larger load
Buffer         BUFx2 RVT            1            A long spare wire
Buffer         BUFx4 LVT            1            A far load on a setup-critical path
NAND2          NAND2x1 RVT, LVT     3, 1         Base of every mapped patch
NOR2           NOR2x1 RVT, LVT      3, 1         Base of every mapped patch
AOI21, OAI21   x1 RVT               1 each       AND-OR and OR-AND forms
AOI22, OAI22   x1 RVT               1 each       Multiplexer selects, wider AND-OR forms
XOR2, XNOR2    x1 RVT               1 each       Parity and adder bits
Hold delay     HB2xp67 RVT          1            About 22 ps at FF, for a hold fix
Scan flop      SDFHx1 RVT           1            The design's flop (96% of its registers)
Ties           TIELOx1, TIEHIx1     1 each       Every spare input on TIELO, TIEHI free
=============  ===================  ===========  ==========================================

Each island has 20 logic gates and one flop. Within 25 um of any point lie
about three islands on average, so a fix of about 50 gates and two or three
registers fits within the reach, and a unit the size of the IDFT has about
eight islands (160 gates, 8 flops) within its own area and reach. A larger
fix pays about 30 ps for each further 25 um.

Handling
~~~~~~~~

Every spare input is tied to its island's TIELO net and every output is
open. Spare gates and their tie nets carry dont_touch, so no repair step
buffers, resizes or removes them, and the recovery ECO leaves them alone.
The spare flops are left free, because the tree builder refuses a sink under
dont_touch: each has its clock on ``core_clk`` and gets a leaf of the tree
like any register, so a fix that uses one needs no new clock wiring, and its
D, SE and SI are tied low, so it stays off the scan chains until a fix
takes it. A flop that a fix uses is rewired in metal into a chain of its
own clock (see Release 1.3 changes). The floorplan check and the scan-shift
check count the spare flops apart from the chained ones.

Vt use
------

Synthesis maps to RVT and LVT cells. SLVT is used only where timing repair
needs it, and stays at or below 35% of cells at every stage. After closure a
leakage-recovery ECO on the closed database moves cells to RVT until at
least 30% of cells are RVT, with setup and hold still met at both corners.

On the signed-off layout of release 1.2 the closed design has 75.5% RVT,
19.8% LVT and 4.8% SLVT of its cells. The recovery ECO moves 5,658 cells
by slack, to 82.3% RVT, 17.2% LVT and 0.5% SLVT, with setup at +15.3 ps
and hold unchanged, and the hand-off views are written from that database.

Release 1.3 changes
-------------------

Release 1.3 keeps the base layers of release 1.2 and changes two behaviours
in metal and vias only. The interface document gives both as seen at the
ports. The released RTL, testbench and layouts stay as they are, so make
still rebuilds release 1.2. The changes to RTL, testbench and model are
patches under ``eco/r13/`` that make applies to a copy.

Symbol number on the output
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The framer builds each beat's sideband from the IDFT's symbol and sample
counts. In release 1.3 a 4-bit table turns the data symbol index ``d`` into
the OFDM symbol number of the PRB layout table before the field enters the
framer's two entries, so both ``out_tuser`` and the held second entry carry
it. ``sop`` and ``out_tlast`` are still computed from ``d`` and the sample
count, and the beat order does not change. The table is ten constant
entries, so it is a few gates in front of eight registers (the symbol field
of the main and of the second entry) and needs no new register.

Broadcast write
~~~~~~~~~~~~~~~

The ring stop decodes a header in the cycle it leaves the input buffer and
keeps what it needs for the data word in registers (``hit``, ``hit_write``
and ``hit_addr``). Release 1.3 adds one such register on ``ring_clk``,
``broadcast``. It is loaded on every header, as ``hit`` is, and set by a
header whose command is write and whose bit 27 is set, so a plain header
clears it. ``header_hit`` excludes a write with bit 27 set, so a broadcast
header is not turned into a response and its data word is not replaced,
whatever the node address. The register write becomes ``in_pop &&
!expect_header && ((hit && hit_write) || broadcast)`` and writes the same
addresses with the same data bits, so ``STATUS`` and empty addresses ignore
it. Reads, responses and reserved commands decode as in
release 1.2. The crossings to the core are untouched, so a broadcast value
reaches the core through the next settings copy.

In metal
~~~~~~~~

Both changes sit in small units near the block's edges: the framer next
to the output pins on the south edge and the ring stop next to the ring pins
on the west edge. About 20 gates and the one new register were expected. The change took 37
gates and one flop on 38 spares in eight islands, with 11 pins of old cells
rewired (run 20); the islands within 3 um of the die's edges give no spare,
so that the abstract's edge band stays as released.
The new register goes on a spare flop, whose clock pin is moved in metal
from its ``core_clk`` leaf onto a nearby ``ring_clk`` net, and which joins
the ``ring_clk`` chain (chain 7) in metal, ahead of the chain's flop nearest
to it, with its SI and SE rewired and that flop's SI moved onto its output.
So full scan holds, chain 7 grows by one flop and its inversion flips
(every SDFHx1 inverts), and the delivered chain list changes with it. The
``ring_clk`` tree gains one sink. The new routes use M2 to M5, with vias V1
to V4 and M1 only where they land on pins, and the masks from V5 to M9 stay
as in release 1.2 (the release's sign-off holds them as ``frozen``
layers).

Tests
~~~~~

The testbench patch checks the symbol field of every output beat against
the table, and drives broadcast writes of both ``CFG`` registers under every
value of the node address, reads them back through the ring, and checks
their effect on the next PRB's output. It also checks that a broadcast
frame returns unchanged, that broadcasts to ``STATUS`` and to an empty
address change nothing, and that bit 27 on a read keeps the read's old
behaviour. Bit 27 is clear on every frame but a broadcast, and set at random
on reads, responses and reserved commands. A unit testbench of four ring
stops, each with its settings crossing, covers what one instance can't
show: a broadcast reaching all four, a broadcast against a ring reset of one
instance, and the settings of all four after the frame's return. The model computes samples only and carries neither the sideband
nor the ring, so its outputs do not change and it has no patch.

1228.8 MHz grade (release 1.4)
------------------------------

Release 1.4 adds a second speed grade of the same macro: release 1.3's
function, with its core clock at 1228.8 MHz (813.80 ps, ten times the
122.88 MHz sample rate), in the same outline and with the same pins, so that
an SoC can take either grade without a change to its floorplan. It is a
layout of its own, from synthesis up. Releases 1.2 and 1.3 stay as they are
and keep building. The grade's limits are the specification's with three
changes: the core period, the crossing and asynchronous-input bound (0.8 ns
in place of 0.9 ns) and the RAM power (2.23 and 1.34 mW, scaled by the
clock ratio). Everything else holds as for the 1105.92 MHz grade: port
budgets in time, uncertainty, derates, corners, scan, clock gating, layers,
drop, the Vt bars, throughput and the outline. The grade has two levels,
``lomnica_pucch_fast`` (closed) and ``lomnica_pucch_fast_recovered`` (the
leakage-recovery ECO on the closed database, frozen as for the base), with
the clocks and modes of the base. No RTL changes: the grade is built from
the patched copy of release 1.3 with ``ISSUE_CYCLES`` at 96.

Paths that the period cuts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The period falls by 90.4 ps. Every path of release 1.3 with less setup
slack than that at SS misses at the new period unless the implementation
speeds it up. Sign-off's slack list of release 1.3 (run 20, SS, functional
mode) holds 1,056 ends below 90.42 ps, nearly all of them in the arithmetic
pipelines:

==================================  =====  ===========  ==========================================
Group (start unit to end unit)      Ends   Worst (ps)   What the paths are
==================================  =====  ===========  ==========================================
``u_lanes`` to ``u_lanes``          384    +15.3        Complex MAC lanes, multiplier to accumulator
``u_apply`` to ``u_apply``          317    +15.3        Apply MAC (``round_mac``), operand to product
``u_ldl`` to ``u_ldl``              157    +15.1        LDL^H products and the reciprocal's Newton step
``u_idft`` to ``u_idft``            118    +15.6        IDFT butterflies and scaling
``u_norm`` to ``u_norm``            28     +18.8        Normalizer shifts
``u_seq`` to ``u_seq``              23     +40.0        Issue counters and context
``re_tuser``, ``ce_tuser``,         21     +51.3        Input port to the ingest's first register
``ce_tvalid`` to the ingest units
``u_core_reset`` to ``u_idft``,     6      +33.5        Synchronized reset's fan-out
``u_framer``
scan outputs (``u_rob``,            2      +67.7        Chain ends to ``scan_out`` at the port budget
``u_ce_ingest``)
==================================  =====  ===========  ==========================================

Release 1.3 is the recovered layout, at +15 ps. Its closed database had
+36.9 ps with 4.8% of its cells SLVT, so the grade must find about 75 ps on
the worst of these paths. The longest is in the apply unit's ``round_mac``: a 12-bit half of a 24-bit
operand times a 40-bit operand, with its partial-product tree and final
adder in one cycle, about 20 cells deep. The grade finds the time where the base left it: synthesis maps at
the new period, and timing repair after the tree and on global routes may
use SLVT up to the ceiling, which the base used for under 5% of its cells.
Three synthesis settings were compared at the grade's period on the
estimate of the layout and then at placement (``runs/r22_fast_placement.rst``):
the base's settings, SLVT in synthesis, and full-adder cells barred. The
base's settings came out best at placement for the fewest cells, so the
grade keeps them and changes only the constraints.

Port budgets at 813.8 ps
~~~~~~~~~~~~~~~~~~~~~~~~

Port budgets stay in time, since the neighbours are the same, and count
from the register nearest the mean clock arrival, as in the base. Sign-off
picks that register at each corner and times it at its early or late
arrival with no reconvergence credit, and at SS a register's early and late
arrivals lie about 21 ps either side of its mean (12 ps at FF). An output
on the 410 ps budget leaves within 813.8 - 410 - 27 = 376.8 ps of the mean
edge, and that time holds the launching register's lateness (up to +12 ps
for the port registers at SS), both derates (about 43 ps together),
clock-to-output, the output buffer and the wire to the pin, so about 320 ps
remain for a path that is a register, an inverter and a buffer (about
110 ps). The ready outputs and the scan outputs have the 450, 360 and
410 ps budgets of their interfaces.

========================  ===========  =============  ======================================
Ports                     Budget       Left (ps)      Path
========================  ===========  =============  ======================================
``out_*``                 410 ps       376.8          Register, inverter, buffer
``re_tready``             450 ps       336.8          Register, inverter, buffer
``ce_tready``             360 ps       426.8          Register, inverter, buffer
``scan_out[*]``           410 ps       376.8          Last flop of a chain (func mode)
``re_*`` inputs           450 ps       336.8          Buffer, ingest logic, hold cells
``ce_*`` inputs           360 ps       426.8          Buffer, ingest logic, hold cells
``ring_*``                4 ns         5,973          Ring stop, at 10 ns
========================  ===========  =============  ======================================

An input's register must be reached within the time left, less the clock
term (the reference's late arrival against the capture register's early
one, about 53 ps at SS). The sideband inputs (``re_tuser``, ``ce_tuser``)
feed the ingest's bank and sequence logic, about 240 ps deep at SS, and are
the tightest inputs. The ring ports keep 4 ns of 10 ns.

Every input has a minimum delay of 0 from the mean edge, so the capture
register's late arrival less the reference's early arrival, the 8 ps of
hold uncertainty and the hold time must be found as delay on the input's
path. That is about 30 to 40 ps at FF and 50 to 65 ps at SS, where the
derates are twice as wide, so SS decides many of the port hold cells, and
those cells come out of the RE inputs' setup time. This is where the port
hold buffers come from (release 1.2 had 946).

Vt plan
~~~~~~~

Synthesis maps to RVT and LVT as for the base. Placement repair has no SLVT,
so that the tree and the timing repairs after it have the whole SLVT
allowance, and the tree is LVT. Setup repair after the tree and on global
routes may take SLVT; hold cells are RVT or LVT. The ceiling of 35% of
cells binds at every stage, and the recovery ECO then moves cells towards
RVT by slack until at least 30% of cells are RVT with setup and hold met.

Clock tree
~~~~~~~~~~

The grade keeps the base's tree settings: the gates resized to ICGx4, leaf
clusters of up to 32 sinks over 60 um at 55 ps of slew at SS, an LVT tree,
no skew on purpose, and the RAM clock pins moved to buffers of their own
after the tree. The targets are the base's as built: a mean latency of
about 260 ps at SS with under 45 ps of skew. The first register of each
input stream stays on an ungated leaf, and the port registers must lie
within 30 ps of the mean at each corner. The RAM clock pins are fed ahead of
the register mean; a RAM whose pin lands within a few ps of the mean needs
hold cells on its inputs, and one far ahead of it gives up that time from
its input setup.

Hold plan
~~~~~~~~~

Hold is repaired to 0 ps at the tree and route stages, at the ends that
miss only, and to 5 ps in the closure ECO. The base's ECO times the router's
extraction and reads the constraints before it. On the grade's first layout
that left 15 input-port ends up to 2.5 ps short of hold at sign-off: with
no wires loaded, the constraints counted the port budgets from another
register than sign-off does, one whose fast-corner arrival was 6.5 ps
later. The grade's ECO therefore times sign-off's extraction (OpenROAD's)
and reads the constraints after it. With both corners loaded it still picks
one register for both corners where sign-off picks one at each, but the
pick then lies within 0.1 ps of each corner's mean. The base keeps the
order it was released with.

Spare cells
~~~~~~~~~~~

The grade's base layers carry spare islands with the base's mix. The reach
follows from the same rule as the base's: each wire from logic to a spare
costs about 30 ps at 25 um, so a hop there and back costs about 60 ps, or
6.6% of 904.22 ps. Delay per micrometre does not change with the clock, so
the same share of 813.8 ps gives a reach of 25 um x 0.9 = 22.5 um, and the
grid is the base's scaled by the same factor (27.216 um along the rows, and
23.22 um between them, which is 86 rows where 0.9 x 25.92 um would fall
between rows). No island may come within
3 um of the die's edges, notch edges included, so that a metal-only fix
never draws in the band that the abstract keeps. Where the grid leaves gaps
(at the edge keep, the RAMs and the notch), islands are added until every
place on the rows lies within 20 um of an island's centre, so that every
cell is within the reach (``flow/spare_plan_fast.txt``). That gives 67
islands (1,608 cells) against the base's 52, and 14 of them fill gaps.

Power and drop
~~~~~~~~~~~~~~

Dynamic power scales with the clock, so the workload's power at TT rises by
about 11%, from 54.3 mW (release 1.3) to about 60.3 mW. The RAMs take about
43.6 mW of it: 27.6 mW of their Liberty's own power and 16.06 mW of the
specification's scaled figures (6 x 2.23 and 2 x 1.34 mW). Leakage changes
only with the cells and their thresholds. The drop scales with the current:
release 1.3's 0.92% at 54.3 mW becomes about 1.0%, within the 3% per rail,
on the same grid.

Rectangular derivative (release 1.5)
------------------------------------

Release 1.5 is a derivative of the 1105.92 MHz grade for a second SoC. That
SoC places the uplink channel estimator beside the block's east edge rather
than in the L's notch, so the notch would only be waste there, and the block
becomes a plain 3:2 rectangle no larger than the L (35,831.8 um2). The
derivative has release 1.3's function, built from the patched copy of
release 1.3 with ``ISSUE_CYCLES`` at 96, on a 1105.92 MHz core clock
(904.22 ps). It is a layout of its own, from synthesis up, and releases 1.2
to 1.4 stay as they are and keep building.

Everything but the outline holds as for release 1.3: the port budgets (RE
450 ps, channel estimates 360 ps, output 410 ps, ring 4 ns), 27 ps of setup
and 8 ps of hold uncertainty, 5% derates (10% on the RAMs), setup at SS and
hold at SS and FF, scan shift and the ring at 100 MHz, signals on M1 to M7
and the supply on M8 and M9, a drop of at most 3% per rail, the RAM power
figures (2 and 1.2 mW), at most 35% SLVT cells at every stage and at least
30% RVT after recovery. The derivative has two levels,
``lomnica_pucch_rect`` (closed) and ``lomnica_pucch_rect_recovered`` (the
leakage-recovery ECO on the closed database, frozen as for the base), with
the clocks and modes of the base.

The floorplan follows from the data flow as in the L. Received REs still
enter at the west edge, and channel estimates now enter at the east edge,
so the lanes, which read both, sit between the two RAM groups.

Outline and sizing
~~~~~~~~~~~~~~~~~~

The rectangle is sized by the L's own rule, which takes the smallest 3:2 box
whose height is a multiple of 0.54 um and whose core, the die less 1.08 um
on every edge, holds the outline basis at 53%. The basis is the same as the
L's, 8,654.8 um2 of scan-netlist cells and 9,831.4 um2 of RAMs, so the core
must hold 18,486.2 / 0.53 = 34,879.6 um2. For a die of height h the core is
(1.5 h - 2.16) x (h - 2.16) um:

======================  ================  ================  ===========  ===========
Height (0.54 um steps)  Die (um)          Core (um)         Core (um2)   Die (um2)
======================  ================  ================  ===========  ===========
285                     230.85 x 153.90   228.69 x 151.74   34,701.4     35,527.8
286                     231.66 x 154.44   229.50 x 152.28   34,948.3     35,777.6
287                     232.47 x 154.98   230.31 x 152.82   35,196.0     36,028.2
======================  ================  ================  ===========  ===========

285 steps leave the core 178 um2 short, and 286 steps give a die of
231.66 x 154.44 um, whose core carries the basis at 52.9%. It is 54.2 um2
smaller than the L. The next step would already break the L's area, so the
rule and the limit leave exactly one outline.

RAM places and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

  x (um)   0          44.6                132.5     187.0      220.5  231.7
   y=154.4 +------------+-------------------+--------------------+------+
  scan_*  >| ring,      | sequencer,        | CE RAM    CE RAM   | ce_  |
  ring_*  >| crossings, | lanes,            | pair 0-1  pair 2-3 | in-  |<- ce_* (M4)
           | LDL^H      | normalizer, LDL^H | channels open south| gest |   estimator
 core_clk >+------------+                   |                    |      |   (east)
   re_*   >| RE RAM x2  |                   +--------------------+------+ y=69.3
           | re_ingest  | lanes, apply      | IDFT, channel mouths      |
           | in their   |                   +---------+-----------------+ y=43.1
           | channel    |                   | framer  | reorder RAM x2  |
    y=0    +------------+-------------------+---------+-----------------+
                                             out_* (M5, south)

The RE pair stands in the southwest corner as in the L, and ``re_*`` enters
on M6 over the west RAM, so ``re_ingest`` sits in the pair's channel. The
channel RAMs stand as two facing pairs against the top edge at the east,
one halo apart, with a 10.05 um strip for ``ce_ingest`` between the east
pair and the core's east edge. Against the top edge their channels can
open only to the south. The reorder pair stands in the southeast corner
against the bottom and east core edges, and its channel opens north into
the 26.2 um band between its top and the channel RAMs' bottom, the band
that the channel RAMs' channel mouths also need. As in the L, every
``fakeram`` has its pins on its west edge, so the west RAM of each pair is
mirrored and its pins face the channel.

=========================  ==============================================  ===========  ==============
RAMs                       Lower left corners (um)                         Orientation  Channel opens
=========================  ==============================================  ===========  ==============
u_re_ram0, u_re_ram1       (1.10, 1.10), (27.84, 1.10)                     MY, R0       north
u_ce_ram0 to u_ce_ram3     (132.48, 69.31), (159.22, 69.31),               MY, R0,      south
                           (177.07, 69.31), (203.81, 69.31)                MY, R0
u_rob_ram0, u_rob_ram1     (187.01, 1.10), (213.74, 1.10)                  MY, R0       north
=========================  ==============================================  ===========  ==============

Unit regions
~~~~~~~~~~~~

The rectangle's trial placement (run 24) put the units where the data flow
takes them. The lanes fill the middle, the normalizer and the inversion lie
west of them above the RE RAMs, and the apply stage lies south of the
lanes. The IDFT takes the band under the channel RAMs and the room west of
the reorder RAMs, with the framer at the south edge beside them. Cell area
(cells, taps and spares) over row area by region, on that placement before
the tree and hold repair:

=======================================  ==============  ==============  ==============  =============
Region                                   x (um)          y (um)          Row area (um2)  Cell density
=======================================  ==============  ==============  ==============  =============
RE RAM column                            0 to 49.6       0 to 85.1       979             25.4%
Above the RE RAMs (lanes, inversion,     0 to 131.5      85.1 to 154.4   8,846           40.6%
normalizer, ring)
Lower middle (lanes, apply)              49.6 to 131.5   0 to 85.1       6,882           38.5%
Channel RAMs and strip                   131.5 to 231.7  69.3 to 154.4   2,070           11.1%
Southeast (IDFT, reorder, framer)        131.5 to 231.7  0 to 69.3       5,076           49.2%
Band under the channel RAMs (part of     131.5 to 231.7  43.1 to 69.3    2,459           64.1%
the southeast)
Framer and reorder RAMs (the rest)       131.5 to 231.7  0 to 43.1       2,617           35.3%
=======================================  ==============  ==============  ==============  =============

The five regions are drawn from the RAMs' edges as the L's are, and each
stays under the 60% that the floorplan check allows. Cells, taps and RAMs
fill 54.5% of the rectangle's core. The southeast region hides a band at
64.1%, though, and 65.0% on the final layout. The band under the channel
RAMs holds most of the IDFT's registers, the channel RAMs' read registers
at their channel mouths and part of the reorder unit, and 80 hold buffers
land there. Three floorplans were tried to bring it under 60% (run 26):

========================================  ============  ===============  ============
Floorplan                                 Band density  Placed setup SS  HPWL (um)
========================================  ============  ===============  ============
Reorder pair in the southeast corner      64.1%         +9.3 ps          342,350
(taken)
Partial blockage of 55% over the band     4.1%          -95.5 ps         401,498
Reorder pair under the west channel pair  59.5%         -195.9 ps        382,087
Partial blockage of 95% over the band     4.1%          -1,011.4 ps      540,725
========================================  ============  ===============  ============

The placer keeps cells out of a partial blockage almost entirely, whatever
its density, so a cap empties the band and pushes the IDFT away from the
reorder RAMs. Moving the reorder pair west freed the southeast corner, and
the lanes split between it and the middle. The first floorplan stands. The
detailed route over the band is clean, and the floorplan check prints the
band's density on every run as a known exception to the 60% rule.

Pin places
~~~~~~~~~~

Each interface faces its neighbour or the unit that serves it, so that no
port budget pays for a wire across the die:

========================  =====  =====  ======  ==============================================
Ports                     Pins   Layer  Edge    Place on the trial placement (um)
========================  =====  =====  ======  ==============================================
``ce_*``                  300    M4     east    y 79.21 to 150.97, upper half, beside the strip
``out_*``                 148    M5     south   x 148.96 to 178.04, of the span 85.04 to 185.04
``re_*``, core_rst_n      269    M6     west    y 34.00 to 85.07, beside the RE RAMs
core_clk                  1      M6     west    y 87.06, just above the RE RAMs
``ring_*``                72     M6     west    y 115.41 to 125.01
``scan_*``, test_mode     18     M6     west    y 127.18 to 152.40
========================  =====  =====  ======  ==============================================

``ce_*`` faces the estimator across the east edge, in the upper half where
``ce_ingest`` and the channel RAMs are. The strip's 300 input pins stand
five M4 tracks apart, as in the L, and no RAM pin faces the strip. Every ``ce_ingest`` net therefore leaves it
west on M6 over the RAMs' backs, along the top margin, or south through
the band of the channel mouths. The global route's tightest spot lies in
the strip (104% of its tracks, against 95% at the L's elbow), together
with 495 of the 1,489 hold buffers, and the detailed route over it is
clean. The output stream leaves the south
edge in a 100 um span that ends 2 um west of the reorder RAMs, about the
L's span (99.68 um), beside the framer. Every other pin keeps the L's west
edge and order. In the rectangle the middle of the west edge lies beside
the RE RAMs, so the core clock enters just above them, between ``re_*``
and ``ring_*``.

Power grid
~~~~~~~~~~

The grid is the L's, with the same layers, widths and pitches. The M7 and
M9 pairs are shifted so that one pair of each lies over the ``ce_ingest``
strip, which holds the 256-bit input registers and draws the most current
per area. The strip lies at the east edge now, and its M9 pair stands at
x = 223.45 (VSS) and 226.05 um (VDD). The rectangle has 11 M9 pairs, each
over the core's full height (152.3 um), where the L has 12 pairs, five of
which end at the notch. The supply pins then carry 1,675 um of M9 per net
against the L's 1,616 um.

Clock tree
~~~~~~~~~~

The derivative keeps the base's tree settings: the gates resized to ICGx4,
leaf clusters of up to 32 sinks over 60 um at 55 ps of slew at SS, an LVT
tree and the RAM clock pins moved to buffers of their own after the tree.
The targets come from the L's closed layout of release 1.2 (see Power and
clock):

===========================================  ====================  ======================================
Figure                                       L (release 1.2)       Rectangle target
===========================================  ====================  ======================================
Mean latency of core_clk, SS                 259.0 ps              at most about 260 ps
Skew, SS and FF                              37.5 ps, 23.6 ps      under 45 ps
RAM clock pins from the register mean, SS    -24.1 to +5.4 ps      ahead of the mean, none far ahead
Port registers from the register mean        not measured          within 30 ps at each corner
===========================================  ====================  ======================================

The RAM clock pins must stay within -35 to 0 ps of the register mean at
SS. The rectangle should reach these or better, because its sinks lie
nearer the clock pin. The core clock now enters just above the RE RAMs, and the
farthest register is 293.7 um (Manhattan) from the pin, a ``ce_ingest``
input register in the northeast corner. In the L the pin is at the middle
of the west edge and the farthest register is 324.5 um away, an IDFT
register in the southeast corner of the lower leg. Distances from
core_clk on the trial placements:

===================================  =======================  =======================
Sinks                                Rectangle (um)           L (um)
===================================  =======================  =======================
Farthest register                    293.7                    324.5
Mean over every register             142.1 (13,223)           160.0 (13,224)
``re_ingest`` registers, mean, max   39.8, 114.2              38.6, 135.4
``ce_ingest`` registers, mean, max   237.6, 293.7             168.3, 235.0
Framer registers, mean, max          241.5, 261.8             263.2, 287.1
u_re_ram0, u_re_ram1 clock pins      20.2, 30.2               19.5, 29.5
u_ce_ram0 to u_ce_ram3 clock pins    215.0 to 269.6           157.9 to 212.5
u_rob_ram0, u_rob_ram1 clock pins    248.0, 258.0             202.6, 212.6
===================================  =======================  =======================

A balanced tree's latency follows its longest route, which is 9.5% shorter
here, so we expect no deeper tree than the L's 5 to 7 buffer levels. The
channel and reorder RAMs' clock pins lie 45 to 57 um farther from the pin
than in the L, near the far end of the tree. Each takes its own buffer from
the leaf nearest to it. On the closed layout (run 25) the far ones are the
furthest ahead: the channel and reorder RAMs sit -22.3 to -31.1 ps from
the register mean at SS and the RE RAMs -15.1 and -24.8 ps, all inside the
window (-8.7 to -24.2 ps at FF). The first register of each
input stream stays on an ungated leaf. The tree's figures at both corners
are recorded with the derivative's tree and sign-off runs.

Hold plan
~~~~~~~~~

Every input's budget counts from the register nearest the mean clock
arrival, and every input has a minimum delay of 0 from that edge:

=============================================  =========  ========  ========  ====================
Inputs                                         Clock      Max (ps)  Min (ps)  Left for setup (ps)
=============================================  =========  ========  ========  ====================
``re_tdata``, ``re_tuser``, ``re_tvalid``,     core_clk   450       0         427.2
``re_tlast``
``ce_tdata``, ``ce_tuser``, ``ce_tvalid``,     core_clk   360       0         517.2
``ce_tlast``
``out_tready``                                 core_clk   410       0         467.2
``scan_in[0]`` to ``scan_in[6]``               core_clk   450       0         427.2
``ring_*`` inputs                              ring_clk   4,000     0         5,973
``scan_in[7]``                                 ring_clk   450       0         9,523
=============================================  =========  ========  ========  ====================

The time left for setup is the period less the budget and the 27 ps of
uncertainty, before the clock term. With a minimum delay of 0, the capture
register's late arrival less the reference register's early arrival, the
8 ps of hold uncertainty and the hold time must all be found as delay on
the input's path. At FF a register's early and late arrivals lie about
12 ps either side of its mean (21 ps at SS), so a capture register on the
mean needs about 30 to 40 ps at FF and 50 to 65 ps at SS, as release 1.4
found. Every ps by which the tree clocks a port register later than the
reference adds a ps to that, and every ps earlier takes one off but costs
the same in setup. In the rectangle the ``ce_ingest`` registers are the
farthest sinks and the ``re_ingest`` registers the nearest, so the 30 ps
bound on the port registers matters at both ends. Late ``ce_ingest``
registers may need up to 30 ps more hold delay on ``ce_*``, which the
360 ps budget can afford, and early ``re_ingest`` registers take setup
time from ``re_*``, the inputs with the least of it.

Hold is repaired to 0 ps at the tree and route stages, at the ends that
miss only, and to 5 ps in the closure ECO. The route stage's figures are
on the router's extraction, and on sign-off's the route stage of run 25
hands over -6.0 ps. The ECO's own route then takes up to 0.9 ps back, so
the closed layout keeps +4.1 ps at FF (``re_tdata[6]``), not 5 ps. The
ECO keeps the base's margin, since the L's layouts may not change. The
derivative's closure ECO
times sign-off's extraction and reads the constraints after it, as release
1.4 found was needed for the port budgets (see the run record of run 22).
The 1105.92 MHz L keeps the order it was released with. Hold slack and
buffer counts at SS and FF are recorded with the derivative's runs.

Spare reach
~~~~~~~~~~~

The derivative runs at the base's period, so it keeps the base's grid
(centres 30.24 um apart along rows 25.92 um apart) and the base's reach of
25 um, which follows from the wire delay at SS at 904.22 ps (see Spare
cells). It adds the grade's 3 um edge keep, so that a metal-only fix never
draws in the band that the abstract keeps, and a gap fill to 22.5 um, so
that every cell lies within the reach where the grid leaves gaps. On the
trial placement (run 24):

=======================================  =============  =============
Figure                                   Rectangle      L, same plan
=======================================  =============  =============
Islands from the grid                    45             47
... of which moved along their row       18             19
Grid places dropped                      3              16
Islands added in gaps                    5              4
Islands (spare cells)                    50 (1,200)     51 (1,224)
Farthest logic cell from a centre (um)   24.0           23.5
=======================================  =============  =============

With no notch, the rectangle drops far fewer grid places than the L. The
islands were counted by the spare cells' names (``spare_*``) in the
placement, and the spare report passes on both placements, every island
3 um or more inside the die.

Power and drop
~~~~~~~~~~~~~~

The derivative has release 1.3's function, clock and RAMs, so we expect the
workload's power at TT to be about release 1.3's 54.3 mW, and the drop
about its 0.92% (run 20), on the same grid. What changes is the wire. At
placement the rectangle's nets are 2.8% shorter (342,350 um of HPWL against
352,090 um for the same netlist in the L), and the tree's routes should be
shorter too. The grid changes only at the M9 pins, which carry about 4%
more strap per net, spread evenly over the die, and at the strip's pairs,
which now sit at the die's edge. The budget is 3% per rail, shared with
the top. The closed layout drops 0.80% (5.6 mV) at 54.2 mW (run 25), which
leaves 2.2% of the supply for the SoC's grid and bumps.

The L's risk, measured
~~~~~~~~~~~~~~~~~~~~~~

In the L the lanes sit in the upper leg west of the channel RAMs and
continue into the lower leg beside the RE RAMs, so they are near both RAM
groups. The rectangle puts the two groups at opposite edges, with 88 um
between the RE pair and the channel RAMs, so the lanes could have ended
far from one of them. The same netlist (release 1.3's RTL synthesized at
904.22 ps, 49,699 cells) was placed in both outlines with the derivative's
settings. The trial's aim was placed setup at SS within
about 5% of the period (45 ps), before the tree and routing. The groups
are timed at SS on placement estimates by ``make placed-groups``, which
takes only data ends and one path for each (the placed-groups report of
run 24):

===================  =========  =====  ==========  ============  ============  ============  ============
Group                Outline    Ends   Worst (ps)  Worst path,   Worst path,   Mean start    Mean wire
                                                   span (um)     wire (um)     to end (um)   (um)
===================  =========  =====  ==========  ============  ============  ============  ============
RAM to lane          Rectangle  512    +539.1      74.2          75.2          37.9          39.7
RAM to lane          L          512    +528.7      93.4          93.4          41.6          43.4
Channel to lane      Rectangle  256    +552.5      51.0          132.7         45.1          47.8
Channel to lane      L          256    +571.4      79.6          79.6          39.8          42.0
RE to lane           Rectangle  256    +539.1      74.2          75.2          30.6          31.7
RE to lane           L          256    +528.7      93.4          93.4          43.3          44.8
Lane to lane         Rectangle  3,352  +23.0       31.6          307.3         34.7          53.0
Lane to lane         L          3,352  +45.6       20.5          23.5          44.5          58.5
===================  =========  =====  ==========  ============  ============  ============  ============

The span is from the worst path's start pin to its end pin, and the wire
is summed pin to pin along the path. The channel-to-lane paths are 5.3 um
longer on average in the rectangle and the RE-to-lane paths 12.7 um
shorter. Every one of them runs from a RAM's read register through one or
two gates to a lane register and keeps over 500 ps of slack in both
outlines, so the wire between the RAMs and the lanes limits neither outline
at placement.

The one group that the rectangle makes worse is inside the lanes. Their
broadcast operands now cross the 88 um between the two RAM groups, and
the worst lane-to-lane path (``u_lanes.gram_antenna[1]`` to lane 0's
``b_im[2]``) carries 307 um of wire over a 31.6 um span. It is the worst
end after the tree (-24.0 ps before repair, 70 ends failing, in run 25),
and the tree stage's repair closes it with Vt swaps and sizing. The
closed layout's worst ends are back in the arithmetic units.

===========================  ===================================  ===================================
Whole design, placed         Rectangle                            L
===========================  ===================================  ===================================
HPWL                         342,350 um                           352,090 um
Worst setup slack, SS        +9.3 ps                              -14.0 ps
Worst end                    IDFT row register (``u_idft``        ``re_ingest`` high-half register,
                             to ``u_idft``)                       at the end of a buffered enable
Ends under +45 ps            141 (IDFT, apply, lanes, LDL^H)      61 (LDL^H, apply, IDFT, re_ingest)
===========================  ===================================  ===================================

Both outlines meet the aim. The rectangle's worst ends lie inside the
arithmetic units, as in release 1.3. The L's worst lies inside
``re_ingest``, where a buffered enable reaches a register 61 um from the one
that drives it. No end under +45 ps crosses between a RAM group and the
lanes in either outline. Routed slack at both corners is recorded with the
derivative's route and sign-off runs.

Wide-RAM derivative (release 1.6)
---------------------------------

Release 1.6 is a derivative of release 1.3 for a third SoC, which builds its
memories around 256-bit macros and counts leakage per instance. In the
kit's abstract views every RAM leaks 128.9 uW whatever its size, and the
eight RAMs are nearly all of the block's leakage after recovery (1.053 mW
at TT for release 1.3, RAMs included). The derivative keeps release 1.3's
function, cycle for cycle with ``ISSUE_CYCLES`` at 96, and the L's outline
and pins, so it drops into the same SoC slot. Only the RAM set changes:

=========================  =================  ==============================================
Instances                  Macro              Replaces
=========================  =================  ==============================================
u_re_ram0, u_re_ram1       fakeram_256x128    nothing, the RE buffer's ping-pong banks stay
u_ce_ram0, u_ce_ram1       fakeram7_256x256   the pairs u_ce_ram0/1 and u_ce_ram2/3, one per bank
u_rob_ram0                 fakeram_256x128    the pair u_rob_ram0/1
=========================  =================  ==============================================

Each replaced pair shares its address and enables, so one wide word holds
both halves (the low half in bits 127:0 or 63:0). The RE buffer's two RAMs
have enables of their own, and one single-port macro there would need an
arbiter that changes the stream's handshake, so they stay. The RTL is
release 1.3's patched copy with the RAM change alone (``eco/wide/``): a
wrapper for the 256x256 macro, the reorder wrapper at 128 bits and the
instances at the top. Three fewer macros should save about 0.39 mW of
leakage. The levels are ``lomnica_pucch_wide`` (closed) and
``lomnica_pucch_wide_recovered`` (the leakage-recovery ECO on it, frozen as
for the base), with release 1.3's limits but for the RAM power figures,
2 mW per 256x128 macro and 4 mW per 256x256 macro.

The derivative is a layout of its own from synthesis up. Its RAM set is a
setting of synthesis, floorplan and checks (``RAM_SET=wide``), beside the
grade and the outline, and every stage runs the base's scripts.

Read data between accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every wrapper registers its macro's read data beside the macro. The
project's models hold a macro's output while it is not enabled, as most
compiled memories do, and the kit's behavioural view drives X in every
cycle without an access. The design does not depend on the hold. A read at
edge n puts the word on ``rd_out``, the wrapper takes it at edge n+1, and
the unit that asked for it takes the wrapper's register at edge n+2
through a clock gate enabled by the read's tag, so a word is used in
exactly one cycle and then lives in the unit's own registers. The
testbench's twelve runs pass bit-exact in four states with models that
drive X on ``rd_out`` in every cycle without an access, on the derivative
and on release 1.3's copy, and fail with models that deliver the word one
cycle late (``make wide-read-hold-x``, ``eco/wide/xread/README.rst``). The
wrapper's register does sample X between reads, which gate-level
simulation with the kit's view will show.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline stays the L of release 1.2 (259.20 x 172.80 um with a notch of
103.68 x 86.40 um), and the outline rule now takes its inputs from the
design rather than from figures written into the scripts. The cell part of
the basis is the scan-twin cell area of release 1.2's netlist, from which
the L was frozen (8,654.8 um2, ``flow/outline_basis.tcl``), and the RAM
part is the area of the RAMs that the floorplan places. The wide set is
9,799.4 um2 (two 33.25 x 84 um and three 16.72 x 84 um macros) against
9,831.4 um2, so the rule still gives 320 steps of 0.54 um and the same die.
The floorplan check computes the rule from the placed RAMs and fails if the
die differs from it or breaks the area limit. At placement (run 30) cells,
taps and RAMs fill 54.3% of the L's 34,903 um2 core, against 54.2% for
release 1.2.

RAM places and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

  x (um)   0         44.6    57.9      91.1    111.2     144.4 155.5      259.2
   y=172.8 +---------------+---------+-------+---------+-----+
  scan_*  >| lanes,        | CE RAM  | chan- | CE RAM  | ce_ |<- ce_* (M4)
  ring_*  >| normalizer,   | bank 0  | nel   | bank 1  | in- |    notch
           | ring          | MY      | 20 um | R0      |gest |  (estimator)
  core_clk>+---------------+---------+-------+---------+-----+-------------+ y=86.4
   re_*   >| RE RAM x2 | lanes, LDL^H (elbow), apply, IDFT, framer | ROB |
           | re_ingest |                                           | R0  |
    y=0    +-------------------------------------------------------+-----+
                                          out_* (south)

The RE pair keeps its place in the southwest corner. The two channel banks
stand against the top edge as one facing pair with a channel of 20.03 um
between them, and the east bank ends 11.1 um short of the notch edge, which
leaves the ``ce_ingest`` strip as in the L. The reorder RAM is as tall as
the lower leg, so it cannot stand under the notch's lower edge as the
256x64 pair did. It stands in the southeast corner against the east core
edge, R0, so that its pins face west towards the IDFT and the framer.

=========================  ======================================  ===========  ==================
RAMs                       Lower left corners (um)                 Orientation  Pins face
=========================  ======================================  ===========  ==================
u_re_ram0, u_re_ram1       (1.10, 1.10), (27.84, 1.10)             MY, R0       the RE channel
u_ce_ram0, u_ce_ram1       (57.89, 87.70), (111.17, 87.70)         MY, R0       the 20 um channel
u_rob_ram0                 (241.39, 1.10)                          R0           west, open rows
=========================  ======================================  ===========  ==================

Channel width
~~~~~~~~~~~~~

A 256x256 macro carries 523 signal pins on M4 along its 84 um edge, twice
the density of a 256x128 macro (267 pins). Its pins' wires leave the edge on
M4 and turn onto M3, M5 and M7 in the channel, where the read registers
and hold buffers also stand, so the channel's routing demand grows with the
pins that face it. The L's channels are 10 um wide for two 256x128 macros,
53.4 pins per um of channel, and they route clean at 79.5% to 87.7% in their
fullest gcell on the global route. The wide pair's channel is sized at the
same demand per width: 2 x 523 pins over 20 um is 52.3 pins per um.

The L's channels carry a reserve that caps their cells at 60% at placement,
so that about five hold buffers fit on every RAM input. The first trial
placement of the derivative (run 29) kept it on the wide channel too, and
the placer then left the channel almost empty and stacked the 512 read
registers and their hold buffers under its mouth. That box, 15 um either
side of the channel and 17 um deep, was 77.8% full, the global route had
its tightest spot there (106% of what detailed routing can fill) and 38
congested gcell edges, and the channel-bank reads to the lanes took 150 um
of wire on a 2.7 um span. The wide channel therefore has no reserve, and
the floorplan check holds the box under its mouth to 60% instead. The RE
pair keeps the L's reserve.

The placement trial measures the global route's use of each layer in a
10 um window outside each RAM's pin edge (``make wide-trial``, run 30, on
the floorplan without the wide channel's reserve):

=====================  ================  ======  ======  ======  ======  ======  ======  ============
RAM                    Layout            M2      M3      M4      M5      M6      M7      Worst gcell
=====================  ================  ======  ======  ======  ======  ======  ======  ============
u_ce_ram0 (256x256)    wide              59.3%   50.2%   54.8%   49.4%   61.7%   54.1%   88.9%
u_ce_ram1 (256x256)    wide              60.0%   49.3%   55.2%   46.8%   59.2%   53.4%   83.1%
u_rob_ram0 (256x128)   wide              60.9%   43.8%   45.8%   40.2%   45.6%   44.2%   80.8%
u_ce_ram0, u_ce_ram1   release 1.2       41.7%   35.6%   39.7%   40.1%   58.1%   44.5%   79.5%
u_ce_ram2, u_ce_ram3   release 1.2       42.3%   43.1%   42.8%   44.1%   55.1%   44.0%   87.7%
=====================  ================  ======  ======  ======  ======  ======  ======  ============

No gcell layer in any window is over capacity. The wide channel now holds
its read registers, so it uses 10 to 20 points more of each layer than the
L's channels, but its fullest gcell stays under 90%. Over the whole die the
global route finds no congested gcell edge (6 for release 1.2), and its
tightest spot is at the west edge's pins (92%).

Unit regions
~~~~~~~~~~~~

The regions are the L's, drawn from the RAMs' edges, and the floorplan
check holds each to at most 60% of its row area, with the box under the
wide channel's mouth as a sixth. On the trial placement (run 30):

========================  ====================  ==================  ==================
Region                    Row area (um2)        Wide                Release 1.2
========================  ====================  ==================  ==================
RE RAM column             979                   27.8%               28.9%
Upper leg, lanes          4,779                 32.4%               35.7%
Channel RAMs and strip    2,246                 32.9%               11.2%
Lower leg, elbow          9,083                 43.5%               45.7%
Under the notch           7,142                 37.0%               39.6%
Under the wide channel    809                   57.3%               --
========================  ====================  ==================  ==================

Release 1.2's densities are from run 6, whose row areas differ slightly.
The two wide banks are 1.5 um narrower together than the L's two pairs, so
the upper leg has a little more row area west of them. The channel region
now holds the read registers, and the under-the-notch region has the
reorder RAM at the east end of the lower leg.

The read word's fan-out
~~~~~~~~~~~~~~~~~~~~~~~

The first known risk was the read word. Each channel bank now delivers its
256 bits from one 84 um edge, where the L had two macros side by side, and
the word reaches every lane. The wrapper's read registers stand in the
channel beside the pins, and ``u_lanes.ce_word`` takes the bank's word
through the bank multiplexer. On the trial placement the channel-to-lane
paths average 10.2 um of wire (41.7 um in release 1.2), and their worst
keeps +619.9 ps at SS on placement estimates. From ``ce_word`` the word is
broadcast to the lanes, and the lane-to-lane group keeps +33.1 ps (+43.5 ps
in release 1.2).

``ce_word`` is clocked behind the lanes' clock gate (``u_lanes``'s
``ce_word`` gate), while the read registers are not gated, so the capture
clock arrives later than the launch on a path of one gate, and each bit
needs some hold delay. On the closed layout no hold buffer ends at
``ce_word`` (``make hold-report``, see Hold at FF).

Placement trial
~~~~~~~~~~~~~~~

The plan was judged at placement, at SS with scan flops, clock gates, OCV
and uncertainty on placement estimates (``make wide-trial``). Run 29 had
the wide channel's reserve and run 30 has the floorplan as built:

=============================  ==================  ==================  ==================
Figure                         Wide, run 29        Wide, run 30        Release 1.2
=============================  ==================  ==================  ==================
Worst setup slack, SS          -27.5 ps            +13.6 ps            +30.2 ps
Total negative slack           -38.8 ps            0                   0
RAM to lane, worst             +443.6 ps           +531.7 ps           +529.6 ps
Channel to lane, mean wire     44.9 um             10.2 um             41.7 um
Lane to lane, worst            -3.0 ps             +33.1 ps            +43.5 ps
Ends under +45 ps              119                 93                  50
Global-route wirelength        496,404 um          450,297 um          498,049 um
Congested gcell edges          38                  0                   6
Box under the wide channel     77.8%               57.3%               --
=============================  ==================  ==================  ==================

Both placements are within the 5% of the period aimed at. Run 29's worst
end was ``u_seq.re_behind``, at the end of a carry chain behind the
buffered ``u_seq.ce_head``, and run 30's worst ends are in ``u_apply``'s
accumulator and ``u_ldl``'s reciprocal, as in release 1.2. None of the ends
under +45 ps starts at a RAM.

Clock tree
~~~~~~~~~~

The tree keeps the base's settings and the L's targets: a mean core-clock
latency of about 260 ps at SS and skew under 45 ps. There are five RAM
clock pins instead of eight. On the placement the channel banks' clock pins
lie 176.1 and 196.1 um (Manhattan) from core_clk, against 157.9 to 212.5 um
for the L's four, and the reorder RAM's 243.1 um, against 202.6 and
212.7 um. The reorder RAM is now the farthest RAM, near the far end of the
tree, and its read registers are the farthest sinks (317.7 um). Each RAM
clock pin takes its own buffer from the nearest leaf after the tree, so
that the RAMs are clocked about at or ahead of the register mean. Release
1.2's closed layout has them from -24.1 to +5.4 ps of the mean at SS, the
RE RAMs the latest, and the derivative is held to the same window in
effect: hold at the RAM inputs must be met at FF, and the tree report gives
each RAM's offset at both corners. On the closed layout of run 31 the mean
latency is 247.9 ps at SS (skew 34.1 ps) and 154.6 ps at FF (skew
24.6 ps), and the five RAM clock pins sit 9.9 to 16.1 ps ahead of the
register mean at SS.

Hold at FF
~~~~~~~~~~

The RAMs need 50 ps of hold on their inputs, which the clocking above
mostly gives. A wide bank's address and enables go to one macro, and its
write word to 256 data pins on one edge, so any hold buffers on them stand
in one channel. Hold is repaired to 0 ps at the tree and route stages and
to 5 ps in the closure ECO, which times sign-off's extraction and reads the
constraints after it, as releases 1.4 and 1.5 do. The ECO's own route can
take some of that margin back. On the closed layout of run 31 it took 4 ps
at ``ce_tdata[174]``, which keeps +0.9 ps at FF.

The closed layout has 1,586 hold buffers against release 1.2's 2,383: 689
on input ports (515 of them on ``ce_*``, in the ``ce_ingest`` strip), 416
for margin alone, 246 on RAM inputs and 235 on scan shift paths. Of the
RAM inputs, 216 are on the reorder RAM's write word, because the skew into
that RAM at the far east end is +4.8 ps on average at FF even with its
clock pin 11.2 ps ahead of the register mean at SS. The wide banks' inputs
took 30, and no hold buffer ends at ``ce_word``, since its read registers
stand beside it in the channel.

Spares, power and drop
~~~~~~~~~~~~~~~~~~~~~~

Spares follow release 1.4's method at the base's period: the reach from the
wire delay at SS at 904.22 ps is the base's 25 um, no island stands within
3 um of the die's edges, and a gap fill places islands where the grid
leaves gaps. That is the plan that release 1.5 uses
(``flow/spare_plan_edge.txt``), which gives 49 islands (1,176 cells) here
against the L's 52, with every logic cell within 21.8 um of an island on
the trial placement.

The RAM power at the workload falls from 14.4 mW (six 256x128 at 2 mW, two
256x64 at 1.2 mW) to 14.0 mW (three at 2 mW, two 256x256 at 4 mW). A wide
bank draws 4 mW over 2,793 um2, the same density per area as a 256x128
macro, and the grid is the L's. We expected the drop near release 1.3's 0.92%
of the supply, within the 3% per rail. The closed layout drops 0.62%
(4.35 mV) at 44.3 mW (run 31), less than expected, because the abstract
views charge every RAM the same clock energy whatever its size, so three
fewer RAMs draw about 8.9 mW less, and the wire is 12% shorter.

The leakage saving of about 0.39 mW is three macros of the abstract views,
which give every ``fakeram`` 128.9 uW whatever its size. A compiled
256x256 memory holds the bit cells of two 256x128 memories, and bit cells
carry most of a memory's leakage, so with real memories the saving is the
periphery of three macros and may be much smaller. The SoC's own memory
views decide it.

Low-power derivative (release 1.7)
----------------------------------

Release 1.7 is a derivative of release 1.3 for the next revision of the
first SoC, which carries four instances in the radio unit's thermal budget
and wants the same slot to draw less. It keeps release 1.3's function,
cycle for cycle at the ports with ``ISSUE_CYCLES`` at 96, the L's outline,
all 810 pins and the eight RAMs, and every limit of the L. Its levels are
``lomnica_pucch_lp`` (closed) and ``lomnica_pucch_lp_recovered`` (the
leakage-recovery ECO on it, frozen as for the base). The RTL is release
1.3's patched copy with the power changes alone (``eco/lp/``), and the
changes are a setting of synthesis and the flow (``flow/lp.mk``) beside
the grade, the outline and the RAM set. The target is the standard cells'
power at the workload, clock tree and gates included and the RAMs left out,
at least 15% below release 1.3's on the recovered layout.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We measure power with ``flow/power.mk``. The testbench's workload run on a
layout's netlist (73,595 cycles, the run that sign-off's power check
simulates) gives each net's toggle count and time high, as the simulator's
activity file, without cell delays, so glitches are left out. The timer
then takes each cell's power at TT on the layout's extraction (or on
placement estimates for a placed design), and a second pass with every
register pin but the clock held still gives the clock pins' share. Each
register, gate and RAM belongs to the unit its name starts with, a
combinational cell to the unit of the nearest register it feeds, and the
tree's cells to the gate above them, or to the clock root. The script fails
on a missing activity file and on more than 0.1% of driven nets without
activity.

Release 1.3's layout draws 39.88 mW at the workload, of which 15.05 mW
are standard cells and 24.83 mW the RAMs' abstract views (1.345 pJ on each
clock edge whatever the enable). Sign-off's power check reads 54.33 mW on
the same layout because it adds its 14.4 mW estimate of the RAMs' own array
power. Its cells' share (clock, registers and logic) is 15.07 mW, within
0.2% of ours.

===============  ========  =========  =======  ======
Class            Internal  Switching  Leakage  Total
===============  ========  =========  =======  ======
Clock tree       0.927     2.032      0.003    2.962
Clock gates      0.052     0.017      0.000    0.069
Register clock   4.288     0.000      0.000    4.288
Register data    2.023     0.584      0.005    2.612
Combinational    1.980     3.125      0.013    5.119
Standard cells                                 15.050
RAM macros       23.802    0.000      1.031    24.833
===============  ========  =========  =======  ======

All figures are mW. The kit's registers draw 1.09 uW each at the clock pin
when clocked on every cycle (about 1 fJ a cycle), so the 2,546 registers
with no clock gate draw 2.53 mW there, and the tree that feeds them and the
gates draws another 2.06 mW at the root, nearly all of it switching. The
clock gates already in the design are open for 1% of cycles in most of the
datapath (the result and capture registers), for 22% to 65% in the lanes,
multipliers and normalizer ring, which work in those cycles.

=============  ===========  ==========  ==========================================
Unit           Ungated      Clock pins  What they are
=============  ===========  ==========  ==========================================
RAM read       896 of 896   0.974 mW    the wrappers' read registers
u_ce_ingest    406 of 406   0.442 mW    beat registers (data, address, bank), the
                                        sop fields and the banks' fields
u_re_ingest    311 of 311   0.338 mW    the same, with the high half
u_seq          236 of 298   0.257 mW    pairing pipeline and counters
u_ring         183 of 183   0.018 mW    ring stop, on the 100 MHz ring clock
u_cfg_sync     159 of 159   0.097 mW    settings and status copies
Others         355          0.40 mW     control registers in eleven units,
                                        and the 52 spare registers
=============  ===========  ==========  ==========================================

The full breakdown by unit, the gates' open share and the enables in each
cycle of an issue are in the trial's record (``runs/r33_lp_trial.rst``).

Changes
~~~~~~~

========================  =====================================  ==========  =====================================
Cause                     Change                                 Expected    Cost
========================  =====================================  ==========  =====================================
Read registers loaded in  a gate in each RAM wrapper, opened     0.8 mW      8 gates, 8 registers (``ce_q``), a
every cycle, used after   in the cycle after the macro was                   later clock at the read registers,
a read only               enabled (``ce_q``)                                 hold from the macros' outputs
Ingest beat registers     a gate opened by the handshake         0.7 mW      5 gates, enable paths from the
loaded in every cycle     (``accept``), and one for the banks'               stream inputs (``re_tvalid``,
                          fields (reset, or after a start)                   ``ce_tvalid``) at SS
The tree feeding 1,570    follows from the two above             0.77 mW     trunks to 13 more gates, 36
of those registers                                                                   more tree buffers
========================  =====================================  ==========  =====================================

Together about 2.37 mW, 15.8% of the cells' power, against the 2.26 mW
that the target needs, so the margin is thin and the target is judged on
the routed layouts alone. The tree's share comes from the trial layout:
the always-clocked ``core_clk`` network falls from 2,407.5 fF to 1,408.5
fF (0.64 fF for each register taken off it, since the trunks to the new
gates stay), which scales the clock root's 2.06 mW down by about 0.86 mW,
less 0.08 mW for the gated branches' 36 more buffers. Should the routed
figure fall short, the next candidates are the 267 ungated control
registers of ``u_lanes``, ``u_rob``, ``u_ldl`` and ``u_idft`` (0.29 mW at
their clock pins).

Each change is equal at the ports on every cycle. A macro's output changes
only at an edge where it was enabled, so a read register loaded only in the
cycle after that edge holds what it would have loaded anyway (with the
project's models, which hold ``rd_out`` between accesses, the register's
value is the same on every cycle; the kit's view drives X between accesses,
and the design never uses the register then). An ingest writes its beat
registers to the RAM only in the cycle after an accepted beat, and the RE
ingest's high-half cycle cannot coincide with an accept, since ready falls
after every written beat. The banks' fields change only in reset and in the
cycle after a start. A lockstep testbench runs both RTLs under the
testbench's traffic, stalls and resets and compares every output on every
cycle (``tests/unit/lp/``).

Timing. The wrappers' enables come from a register, so they are short. The
ingests' enables come from the stream valid inputs through one gate, or
two for the RE write gate (``accept || high_pending``): the RE input budget
leaves 904.22 - 450 - 27 = 427 ps at SS to the gate's enable less the
gate's setup and the gate's earlier clock (about 125 ps before the
registers' mean), and the CE budget 517 ps. Placement times ideal clocks,
so these enables are judged after the tree, on sign-off's extraction.

The specification keeps the first register of each input stream on an
ungated clock so that no beat is lost while a gate opens. The ingests'
beat registers are the exception: their gate's enable is the handshake of
the same cycle, so the gate passes exactly the edge that accepts the beat,
and nothing has to open ahead of it. Their clock must still sit near the
registers' mean, since the port budgets count from it. Hold: a gated read register is clocked
through the gate, later than before, so its hold from the macro's output
grows, and at FF the tree must keep the gated branch within the skew that
the RAMs' pins already leave. Test: every new gate takes ``test_mode`` as
its test enable, so scan shift passes through it, and the eight ``ce_q``
registers join the chains. Reset: ``ce_q`` has no reset, since the macro's
enable is low from the first edge of reset on, so the gates are closed
before the first access.

Judged and not taken:

- The lanes' gates are open for 65.5%, 65.5% and 57.7% of cycles (69.8%
  and 61.5% of the cycles of an issue in the RTL), which is their work.
  Splitting each lane's gate by pipeline stage would save only the three
  flush cycles after each run of products, under 0.1 mW.
- The pairing pipeline of the sequencer (104 registers compared in every
  cycle) and the settings copies (68 registers): about 0.15 mW between
  them, but their enables depend on the pairing decision and on the
  crossing's qualifier, which sign-off's crossing check reads from the
  registers' enables. Left as they are.
- The lanes' operand buses and the data paths idle between uses hold their
  values already, because their registers are gated, so their logic
  switches only with work.
- A gate on each RAM's clock, opened by its enable: the abstract views
  would then charge the macros less (up to 21 mW), but a compiled memory
  gates its own array and periphery clock with its chip enable, so the
  gain is the views' and not the SoC's. It would also put the gates' delay
  into the RAMs' clock pins, whose hold is the tightest of the design.
- Multi-bit registers: the kit has none with a layout.

Measured
~~~~~~~~

The recovered layout draws 12.469 mW of standard-cell power at the
workload against release 1.3's 15.050 mW, 17.1% below (run 34). The read
registers saved 0.942 mW, the ingests 0.832 mW and the clock root 0.839
mW, against the 0.88, 0.72 and 0.77 mW expected, and the other units drew
0.05 mW more. Registers clocked on every cycle fell from 2,546 to 986.
Sign-off's own power check reads 51.75 mW against 54.33 mW, with the RAMs'
estimate unchanged.

The closure ECO's first round reached +9.0 ps of hold at FF on its
estimates, and its route left +2.6 ps on the routed wires, so the ECO
repairs hold in up to three rounds, each timed on the routed wires. A
second round of 14 buffers brought the flow's figure to +9.09 ps, and
sign-off reads +8.1 ps at FF on the recovered level. The ingests' gated
beat registers need hold delay on their port paths, and with the 9 ps
margin the layout has 2,848 hold buffers against release 1.3's 2,383. The
inputs' setup at SS falls from +51.0 to +24.6 ps, still within the port
budgets.
