lomnica-pucch interface
=======================

lomnica-pucch is seen from outside through three AXI4-Stream interfaces on
``core_clk``, a register ring on ``ring_clk`` and the test pins. This page
gives every port, beat order, field and register, and the outcome wherever
two requests can meet on one resource. Numbers in it are the ones the
testbench checks.

Ports
-----

=================  =====  =========  ==========================================
Port               Dir    Clock      Use
=================  =====  =========  ==========================================
core_clk           in     --         Core clock, 1105.92 MHz (904.22 ps), or
                                     1228.8 MHz (813.80 ps) in the fast grade
core_rst_n         in     async      Core reset, active low
re_tdata[255:0]    in     core_clk   Received data RE, eight antennas
re_tuser[8:0]      in     core_clk   ``{seq[7:0], sop}``
re_tvalid          in     core_clk
re_tlast           in     core_clk   Last beat of a PRB
re_tready          out    core_clk   Registered
ce_tdata[255:0]    in     core_clk   One user's channel vector, eight antennas
ce_tuser[40:0]     in     core_clk   ``{noise_var[31:0], seq[7:0], sop}``
ce_tvalid          in     core_clk
ce_tlast           in     core_clk   Last beat of a PRB
ce_tready          out    core_clk   Registered
out_tdata[127:0]   out    core_clk   One time sample of four users
out_tuser[16:0]    out    core_clk   ``{sample[3:0], symbol[3:0], seq[7:0], sop}``
out_tvalid         out    core_clk   Registered
out_tlast          out    core_clk   Last beat of a PRB
out_tready         in     core_clk
ring_clk           in     --         Register-ring clock, 100 MHz
ring_rst_n         in     async      Ring reset, active low
ring_i_valid       in     ring_clk   Beat from the previous ring stop
ring_i_data[31:0]  in     ring_clk
ring_i_ready       out    ring_clk   Registered, low while the ring logic is in reset
ring_o_valid       out    ring_clk   Beat to the next ring stop, registered
ring_o_data[31:0]  out    ring_clk   Registered
ring_o_ready       in     ring_clk
ring_node_id[1:0]  in     static     Strap, this instance's ring address
scan_en            in     either     Scan shift enable
test_mode          in     static     Test mode, bypasses the reset synchronizers
scan_in[7:0]       in     either     Scan chain inputs, chain 7 is on ``ring_clk``
scan_out[7:0]      out    either     Scan chain outputs
=================  =====  =========  ==========================================

A transfer takes place on a rising edge of its clock where valid and ready
are both high. A source never lowers valid or changes data before its
transfer. ``ring_node_id``, ``test_mode`` and ``scan_en`` are held static in
functional mode (both test pins low).

Sample format
-------------

Every complex sample is 32 bits with I in the low half and Q in the high
half, both two's complement. Antenna ``a`` of ``re_tdata`` and ``ce_tdata``
occupies bits ``[32a+31:32a]``, and user ``u`` of ``out_tdata`` occupies bits
``[32u+31:32u]``. Received samples, channel estimates and output samples are
Q1.15.

PRB layout
----------

A PRB is 12 subcarriers by 14 OFDM symbols. Symbols 1, 5, 8 and 12 carry the
DMRS (PUCCH format 4 over 14 symbols with additional DMRS, TS 38.211,
section 6.4.1.3.3.2), and the other ten carry data. Data symbol index ``d``
counts the data symbols in time order.

==========================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Data symbol index d         0   1   2   3   4   5   6   7   8   9
OFDM symbol                 0   2   3   4   6   7   9   10  11  13
==========================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

DMRS index ``m`` 0 to 3 names symbols 1, 5, 8 and 12.

RE stream
---------

A PRB is 120 beats, beat ``n = 12 d + k`` for data symbol ``d`` and
subcarrier ``k``. The first beat has ``sop`` (``re_tuser[0]``) set, and only
the last has ``re_tlast`` set. ``re_tuser[8:1]`` carries the PRB sequence
number, which the block takes from the ``sop`` beat.

Channel-estimate stream
-----------------------

A PRB is 192 beats, beat ``n = 4 (12 m + k) + u`` for DMRS index ``m``,
subcarrier ``k`` and user ``u``. Every PRB carries all four user slots. A slot
of an inactive user may hold any value and is ignored. ``sop`` and the
sequence number sit as on the RE stream, and ``ce_tuser[40:9]`` carries the
noise variance, taken from the ``sop`` beat. The noise variance is unsigned,
with an LSB of 2^-28 (the Gram diagonal's LSB for Q2.14 channels).

Framing
-------

Each ingest counts the beats of a PRB from its ``sop`` beat. A PRB is
accepted when exactly the expected number of beats (120 or 192) arrive and
``tlast`` is set on the last one and on no other. These cases are framing
errors:

* ``tlast`` on an earlier beat. The PRB is dropped, and the ingest discards
  beats until the next ``sop``.
* The last beat without ``tlast``. The PRB is dropped, and the ingest discards
  beats until the next ``sop``.
* A ``sop`` beat inside a PRB. The PRB in progress is dropped, and the ``sop``
  beat starts a new PRB.

Each framing error adds one to the stream's error count in ``STATUS``. Beats
outside a PRB (before the first ``sop`` after a reset or after an error) are
discarded and not counted. A discarded beat is still accepted with ready
high. Outside a PRB a beat waits like a ``sop`` beat while both buffers are
full or in use.

Each stream has two PRB buffers. ``tready`` is low on a ``sop`` beat while
both buffers of that stream are full or in use, and the beat waits. Inside a
PRB, ``re_tready`` is low in the cycle after each accepted beat, because one
beat is written as two 128-bit words, and high otherwise, and ``ce_tready`` is
high in every cycle.

Pairing
-------

The n-th PRB is computed from the RE half and the channel half that carry the
same sequence number. The sequencer compares the oldest complete half of each
stream. If their numbers differ, it drops the half whose number is behind,
taken as the 8-bit difference ``(re_seq - ce_seq) mod 256`` read as a signed
number: negative drops the RE half, positive drops the channel half. Each
drop adds one to the pair-drop count. A stream may skip at most 127 numbers
between two halves that still pair. Halves that arrive in any order pair as
long as their numbers match. A PRB starts when both halves are complete, a
reorder-buffer slot is free, and the core holds a settings copy (see Clock
domains).

Output stream
-------------

A PRB gives 120 beats, beat ``n = 12 d + t`` for data symbol ``d`` and time
sample ``t`` after de-precoding. ``out_tuser`` carries ``sop`` on beat 0, the
PRB's sequence number, ``symbol`` and ``sample`` = ``t``, and ``out_tlast``
is set on beat 119. From release 1.3, ``symbol`` is the OFDM symbol number
of data symbol ``d`` within the slot (the second row of the PRB layout
table, so 0, 2, 3, 4, 6, 7, 9, 10, 11, 13), because the UCI decoder de-maps
by OFDM symbol. Release 1.2 carries ``d`` itself (0 to 9). Beat order,
``sample``, ``seq``, ``sop`` and ``out_tlast`` are the same in both. PRBs leave in the order in which they
started. An inactive user's field is zero. ``out_tvalid`` and the data are
registered, and the block holds both while ``out_tready`` is low. There is no
bound on how long ``out_tready`` may stay low. The block then stops taking
new PRBs once both reorder slots are full, and the input streams back up
through their ready signals.

Register ring
-------------

The four instances of a SoC are daisy-chained, ``ring_o_*`` of one into
``ring_i_*`` of the next, with a ring controller closing the loop. A frame is
two beats, a header and a data word. The first beat after a ring reset is a
header, and headers and data words then alternate.

===========  =======================================================
Header bits  Field
===========  =======================================================
[31:30]      Command: 01 write, 10 read, 11 response, 00 reserved
[29:28]      Node address, compared with ``ring_node_id``
[27]         Broadcast, on a write only (release 1.3). Reserved otherwise
[26:8]       Reserved, passed on unchanged
[7:0]        Register address
===========  =======================================================

A ring stop passes every frame on, in order, through a two-entry buffer per
direction, so a beat takes at least one ``ring_clk`` cycle from
``ring_i_data`` to ``ring_o_data``. A read, or a write with bit 27 clear,
whose node address equals ``ring_node_id`` is answered in place. The stop changes the command to
response and puts the register's value after the access into the data word.
For a write that is the written value as the register holds it, with
read-only and reserved bits as they read. Responses, reserved commands and
frames for other nodes pass on unchanged. An address that holds no register
reads as zero and ignores writes.

Release 1.3 adds broadcast writes. A write frame with header bit 27 set is
taken by every ring stop, whatever its node address, and passed on with
header and data word as received. So one frame sets a register in all four
instances, and it returns to the ring controller unchanged. A broadcast
write to ``STATUS`` or to an address that holds no register changes
nothing. A broadcast is never answered in place, even at the stop whose
``ring_node_id`` equals the node address. Bit 27 of a read, a response or a
reserved command keeps its old meaning (reserved, passed on unchanged, and
for a read ignored in the decode). A register written by broadcast reaches
the core exactly as after a write to its own node. Bit 27 must be clear on
every write meant for one node, and bits [26:8] should be sent as zero. A
controller built for release 1.2 that puts other values there must be
changed before it drives a release 1.3 ring.

In release 1.2 bit 27 is reserved on every command. A write with bit 27 set
is then an ordinary write for the addressed node, answered in place, and
the other stops pass it on.

=================================  ==========================================  ==========================================
Frame at a stop                    Release 1.2                                 Release 1.3
=================================  ==========================================  ==========================================
Write, bit 27 clear, own node      Written, answered in place                  Same
Write, bit 27 clear, other node    Passed on                                   Same
Write, bit 27 set, own node        Written, answered in place                  Written, passed on unchanged
Write, bit 27 set, other node      Passed on                                   Written, passed on unchanged
Read, bit 27 set or clear          Own node: answered; other: passed on        Same
Response or reserved command       Passed on                                   Same
=================================  ==========================================  ==========================================

A ring controller broadcasts a setting as one write frame with bit 27 set
and any node address. The frame's return, unchanged and with the data word
as sent (upper bits of ``CFG_USERS`` included), shows that every stop has
written the value (``STATUS`` and empty addresses aside), not that it still
holds it. To confirm the value the controller reads the register back from
each node. A broadcast that returns as a response (command 11) has met a
release 1.2 ring, where only the addressed node took it, so a broadcast to
an empty address tells the releases apart without changing anything. For example, the frame ``0x48000000``,
``0x00000003`` (write, node 0, broadcast, address 0x00) leaves
``CFG_USERS`` at ``0x3`` in all four instances and returns as sent.

``ring_i_ready`` is low while the ring logic is in reset and high otherwise
while the stop's input buffer has room. ``ring_o_valid`` is low while the
ring logic is in reset, and a beat is held on ``ring_o_data`` until
``ring_o_ready`` takes it.

Registers
---------

=======  ================  ======  ==========  ======================================================
Address  Name              Access  Reset       Fields
=======  ================  ======  ==========  ======================================================
0x00     CFG_USERS         RW      0x0000000F  [3:0] active-user mask, bit ``u`` for user ``u``. Other bits read 0
0x01     CFG_NOISE_FLOOR   RW      0x00000000  [31:0] least noise variance. The loading is the larger of this and the PRB's noise variance
0x02     STATUS            RO      0x00000000  [7:0] pair drops, [15:8] RE framing errors, [23:16] channel framing errors, [31:24] PRBs sent, counted when a PRB's last beat is taken
=======  ================  ======  ==========  ======================================================

The three counts in ``STATUS`` stop at 255, so a nonzero count stays set.
The PRB count wraps. All four are cleared by a core reset and by nothing
else. During a core reset ``STATUS`` keeps the counts from before it until the
first copy after the release, which arrives within 64 ``ring_clk`` cycles of
the release. ``STATUS`` reflects the core with a delay of at most 64 ``ring_clk``
cycles.

Settings take effect at a PRB start: the sequencer takes a copy of both
``CFG`` registers when it starts a PRB, and every RE of that PRB uses that
copy. A register write completes on the ring before it reaches the core. The
core's copy follows the ring registers within 64 ``ring_clk`` cycles. A PRB
that starts after that uses the new value. A PRB that starts earlier may use
either the old or the new value, and always one of them for all its REs.

Clock domains and resets
------------------------

``core_clk`` and ``ring_clk`` are asynchronous. The ring side holds the
registers. It sends a full copy of both ``CFG`` registers to the core over
and over, each copy as a held bus with a four-phase request and acknowledge,
and the core sends ``STATUS`` back the same way. So after a reset of either
domain, or of both, the core runs on exactly the values that the ring reads
back once a transfer that began after the last write has completed. The core starts no PRB before its first
copy after its own reset has arrived.

Both resets are asynchronous at the pin and act through a synchronizer on
their own clock, so every register has a synchronous reset.

=============  ================================  =====================================================
Reset          Minimum low time                  What it clears
=============  ================================  =====================================================
core_rst_n     16 ``core_clk`` cycles            Ingest, buffers' states, pipeline, framer, counts and the core's settings copy
ring_rst_n     4 ``ring_clk`` cycles             Ring stop, registers (to their reset values) and the ring side of both crossings. ``STATUS`` reads 0 until the next copy of the core's counts arrives
=============  ================================  =====================================================

Both clocks run during a reset. A reset of one domain alone leaves the other
running. Each reset acts through two synchronizer flops and the registered
ports, so ready and valid outputs of a domain fall within three edges of its
clock after the pin falls, stay low while the pin is low, and rise at the
earliest on the third edge after the pin rises, so the first transfer can
take place on the fourth. So ``re_tready``, ``ce_tready`` and ``out_tvalid``
are low at every ``core_clk`` edge from the fourth after the pin falls to the
third after it rises, and ``ring_i_ready`` and ``ring_o_valid`` likewise on
``ring_clk``. Outputs before the first reset after power-up are
undefined. A PRB that
was partly received, computed or sent is lost, and each ingest then discards
beats until the next ``sop``. During a ring reset ``ring_i_ready`` and
``ring_o_valid`` are low, and a frame that was inside the stop is lost. The
core keeps its settings copy and its PRBs through a ring reset. The ring of
one instance is reset only while the ring is empty: the controller stops
sending, waits for every frame to return, and sends again after the
release. A reset that cuts a frame between its header and data word leaves
the stops after it a beat out of step, and a ring reset of all four
instances puts them back.

An access offered in the first cycle after a reset pin rises waits, with
ready low, until the synchronizer has released the logic, and is then
accepted normally.

Requests that meet
------------------

==============================================  ===================================================================
Case                                            Outcome
==============================================  ===================================================================
Ring write and read of one register             Frames are served in ring order. A read after a write returns the written value
Ring write against a PRB start                  The PRB uses the old or the new value, never a mix (see Registers)
Apply write against IDFT read of a reorder RAM  The write goes first and the read waits one cycle. Nothing is lost
Stream beat against two full buffers            ``tready`` stays low on the ``sop`` beat until a buffer frees
Halves with different sequence numbers          The one behind is dropped and counted (see Pairing)
Core reset against a PRB in flight              The PRB is lost, with no partial output after the reset
Ring reset against a frame in the stop          The frame is lost, the core keeps its copy
Broadcast write against a PRB start             Each instance's PRB uses the old or the new value, never a mix. Every PRB that starts more than 64 ``ring_clk`` cycles after the frame has returned uses the new value in all four instances. A broadcast does not switch the instances at one PRB
Broadcast write during a ring reset             A frame held upstream while the stop is in reset passes after the release and is taken by this stop and those after it. A frame inside the stop is lost, the stop returns to its reset values, and the stops after it keep their old values. A reset between a frame's header and data word leaves stops a beat out of step, and only a ring reset of all four instances puts them back (see Clock domains and resets)
Broadcast write during a core reset             The ring register takes it. The core's first copy after the reset may still hold the old value, and a PRB that starts more than 64 ``ring_clk`` cycles after the write uses the new one
Broadcast write whose node address matches      Taken as a broadcast: written and passed on unchanged, no response
Reset of either domain during a crossing        The handshake recovers, and the next copy arrives complete
==============================================  ===================================================================

Test pins
---------

In functional mode ``scan_en`` and ``test_mode`` are low. In shift mode both
are high and both clocks run at 100 MHz. Chains 0 to 6 are on ``core_clk``
and chain 7 is on ``ring_clk``. ``test_mode`` bypasses both reset
synchronizers, so the reset pins drive the resets directly, and it enables
every clock gate. Both resets must be applied after leaving shift mode.

Rectangular derivative
----------------------

Release 1.5 puts release 1.3's function into a rectangular outline, for an
SoC that places the channel estimator beside the block's east edge. Its
ports, clocks (``core_clk`` at 1105.92 MHz, ``ring_clk`` at 100 MHz),
streams, register ring with broadcast writes, registers, resets and test
pins are those of release 1.3 as given on this page, and the same
testbench checks it. Only the places of the pins on the block's edges
change, with ``ce_*`` on the east edge and ``out_*`` on the south edge. The
integration notes give every place (section Rectangular derivative).
