Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through it
later. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named as
in the testbench's run table (``test=NAME``), and model checks by their make
target.

First review
------------

====  ========  ===============================================================  ===========================================================  ==========================================
ID    Severity  Failing case                                                     Fix                                                          Covered by
====  ========  ===============================================================  ===========================================================  ==========================================
R1    serious   One user at spreading factor 4 puts 2.45(1+j) on one             Filter output Q3.13 (two users per 64-bit reorder word),     ``test=corners`` (peak case, output within
                subcarrier. A Q1.15 filter output clips it and the IDFT          IDFT scaling back to Q1.15. With the DMRS positions of S1    2 LSB of 0.707(1+j)), ``model-loss``
                returns 0.289(1+j) for 0.707(1+j)                                the channel gain is at most 1.5, so Q2.14 holds it           (saturations at the reorder input: none)
R2    serious   A single noise-variance register loads PRB n with PRB n+1's      One noise variance and sequence number per channel bank,     ``test=settings``
                value while the channel stream runs ahead                        and a context with loading and mask on every issued RE
R3    serious   A toggle crossing without acknowledge leaves the core on         Four-phase request and acknowledge, repeated continuously,   ``test=reset_core``, ``test=reset_ring``,
                reset defaults after a reset of one domain alone                 so either side recovers on the next transfer                 ``test=reset_both``
R4    serious   Pairing by order shifts every later PRB after a reset or a       Sequence numbers on both streams, pairing by number, drop    ``test=framing``, ``test=reset_core``
                missing ``tlast``                                                of the half behind, discard until the next PRB start
R5    serious   A zero user with zero noise variance gives a zero pivot, and     Unit diagonal for inactive users, defined shift for an       ``test=corners``, ``model-check``
                the reciprocal's normalization finds no leading one              all-zero matrix, loading of at least one LSB, pivot clamp
                                                                                 at 2^-10 of the normalized scale
R6    serious   An IDFT read meets an apply write of the single-port reorder     Write priority, the read waits one cycle, an assertion       ``test=stalls``, ``bench-issue`` (48)
                RAM and one of them is lost                                      that no request is dropped
R7    serious   The upper leg holds the channel RAMs and the lanes at 75%        Strip for ``ce_ingest`` at the notch edge, RAM pairs         Floorplan check after global placement
                local density while the lower leg is near 24%                    facing a channel, lanes continue into the lower leg
R8    minor     Three lanes miss 64 cycles once reads and fill are counted,      ``FILTER_LANES`` derived from ``ISSUE_CYCLES`` with 10       ``bench-issue`` at 48 and 96,
                and four miss 48                                                 cycles of reads and fill, asserted at elaboration            ``test=workload`` at 64
R9    minor     Hold buffers at the 976 RAM inputs add 2 to 10% to the cell      ``ISSUE_CYCLES`` chosen from the projected placed count,     First placement with repair
                count                                                            room for hold buffers on each RAM's pin side
====  ========  ===============================================================  ===========================================================  ==========================================

Second review
-------------

====  ========  ===============================================================  ===========================================================  ==========================================
ID    Severity  Failing case                                                     Fix                                                          Covered by
====  ========  ===============================================================  ===========================================================  ==========================================
S1    serious   14-symbol PUCCH format 4 with additional DMRS has DMRS in        DMRS symbols 1, 5, 8 and 12, data symbols 0, 2, 3, 4, 6,     ``model-check`` (moving channels
                symbols 1, 5, 8 and 12, not 1, 4, 8 and 11. A channel that       7, 9, 10, 11 and 13, weights 5/4 and -1/4 at both ends       against the float MMSE, and one wrong
                changes over the slot is then interpolated at the wrong                                                                       weight is caught), all bit-exact runs
                symbol, while a static channel hides it                                                                                       with moving channels
S2    serious   "Older half" by arrival loses every PRB after one skip, and by   The half whose number is behind by signed 8-bit difference   ``test=framing`` (a skip across the
                unsigned number a skip at the wrap loses about 255 PRBs          is dropped, at most 127 numbers skipped                      wrap)
S3    serious   The ring had no ready, so a frame sent while the ring stop is    ``ring_i_ready`` and ``ring_o_ready`` added, ready low       ``test=reset_ring`` (an access in the
                still in reset is lost without notice                            through the internal reset, a stop holds its output          first cycle after the pin rises)
                                                                                 until taken
S4    serious   The apply stage's format was given as Q1.15 and as Q3.13, so     Apply output is Q3.13, saturated only at that range          ``test=corners`` (peak 3.46 case against
                a peak of 3.46 could clip before the reorder buffer                                                                           the floating-point model)
====  ========  ===============================================================  ===========================================================  ==========================================

R9 was measured on the signed-off layouts. In release 1.0 hold repair
added 4,800 buffers at the clock-tree stage, 2,072 after routing and 1,020
in the closure ECO, 7,892 in all and above the review's 1,000 to 4,900,
because every stage padded hold to a 10 or 15 ps margin. More than half of
them sat on paths that met hold without them. Release 1.1 repairs hold to
0 ps at the tree and route stages, and to 5 ps in the ECO, and places
1,477 hold buffers. The design then
placed 55,230 cells for 49,529 synthesized, 12% more, under the 15 to 30%
the review expected. Each RAM's pin side kept room for the buffers, and no
region went above 46% after placement.

S3 changes the plan's port list. The change was not put through a review
by reading of its own, and no list of worked cases exists for it. It was
checked as follows. In the RTL, a stop's ``ring_i_ready`` is the output of a
register that is cleared by the ring reset, so no combinational path runs
through an instance from ``ring_o_ready`` to ``ring_i_ready``.
``test=reset_ring`` offers an access in the first ``ring_clk`` cycle after
``ring_rst_n`` rises and holds it until ``ring_i_ready`` is high, and the
bench checks that ``ring_i_ready`` stays low while the ring reset is
asserted. Sign-off's ``sdc``
and ``constrained`` checks of run 6 time both new ports against the ring's
4 ns budget, and its ``structure`` check found neither port unread or
undriven.

Release 1.3 review
------------------

For release 1.3 we read the interface document, the plan's release 1.3
section, the integration notes, the frozen RTL that the change patches
(``rtl/ring_node.sv``, ``rtl/out_framer.sv``, ``rtl/cfg_sync.sv`` and
``rtl/lomnica_pucch.sv``), the locked testbench with its run table, and the
ECO flow's spare assignment, routing setup and floorplan check. The review
was made by reading, before the RTL patch existed, so each fix is a change
we recommend to the documents, the plan or the patch, and each test is
described by what the bench must do until it gets a run name. Two findings
are serious, the meaning that release 1.3 gives to a header bit that
release 1.2 left free (C1), and the outcome of a broadcast that meets a
ring reset (C2).

====  ========  ===============================================================  ===========================================================  ==========================================
ID    Severity  Failing case                                                     Fix                                                          Covered by
====  ========  ===============================================================  ===========================================================  ==========================================
C1    serious   Release 1.2 left header bits [27:8] free and returned them in    Add to Register ring "Bit 27 must be clear on every write    On one instance, write ``CFG_NOISE_FLOOR``
                the response, and the locked testbench fills them at random. A   meant for one node, and bits [26:8] should be sent as zero.  to this node with bits [26:8] all set and
                controller that sends a tag or any other value there now turns   A controller built for release 1.2 that puts other values    bit 27 clear and expect a response with
                some of its writes into broadcasts. For example ``0x58000001``   there must be changed before it drives a release 1.3 ring."  the value. Send the same frame with bit 27
                (write of ``CFG_NOISE_FLOOR`` for node 1, bit 27 set) writes     The same sentence goes into the ring section of the          set under every node address and expect it
                all four instances and comes back as a write, not as a           integration notes.                                           back unchanged and the value read back.
                response.
C2    serious   The ring-reset row gives one outcome, but the stop in reset      Replace the row with "A frame held upstream while the stop   On four instances in a ring, a broadcast
                loses only the beats inside it. A broadcast held upstream while  is in reset passes after the release and is taken by this    of ``CFG_NOISE_FLOOR`` offered while
                ``ring_i_ready`` is low is taken after the release by this stop  stop and those after it. A frame inside the stop is lost,    instance 1's ring reset is low, expect the
                and all after it. A stop that had already written the value      the stop returns to its reset values, and the stops after    new value at all four nodes. Both beats
                returns to its reset values. A reset between header and data     it keep their old values. A reset between a frame's header   inside instance 1 at the reset, expect
                word (header ``0x48000001`` already at stop 2, data word in      and data word leaves stops a beat out of step, and only a    node 0 new, node 1 at reset values, nodes
                stop 1's input buffer) leaves stops 2 and 3 a beat out of step.  ring reset of all four instances puts them back." Add under  2 and 3 old, and no return. A frame cut
                They take the next header, say ``0xA0000000`` of a read for      Clock domains "The ring of one instance is reset only while  between its beats, then a ring reset of
                node 2, as the broadcast's data and write it into                the ring is empty. The controller stops sending, waits for   all four, expect every later frame
                ``CFG_NOISE_FLOOR``, and from then on they decode data words as  every frame to return, and sends again after the release."   answered correctly.
                headers. Any later data word with bits [31:30] = 01 and bit 27   A framing mark in the RTL would need new base layers, so
                set is then a broadcast at those stops. If the data word was     the rule stays in the document.
                still upstream, the reset stop itself goes out of step.
C3    minor     The core-reset row says the core gets the new value after the    Change the row to "The ring register takes it. The core's    Broadcast ``CFG_USERS`` = 0x3 in the last
                reset. The settings request stays high through a core reset, so  first copy after the reset may still hold the old value,     ``ring_clk`` cycle before ``core_rst_n``
                the first copy the core takes after the release is the bus       and a PRB that starts more than 64 ``ring_clk`` cycles       rises, the next PRB's RE half completed 64
                loaded before the broadcast, and the new value comes one         after the write uses the new one." Under Clock domains,      ``ring_clk`` cycles after the frame's
                handshake later. No PRB can start that early after a core        write "once a transfer that began after the last write has   return. Expect users 2 and 3 zero in its
                reset, but the row promises more than the Registers rule, and    completed".                                                  output and 0x3 read back.
                "once one transfer has completed" under Clock domains is wrong
                in this case.
C4    minor     Each stop writes when the data word leaves its input buffer,     Change the row to "Each instance's PRB uses the old or the   On four instances in a ring, hold
                later at every stop by at least a cycle and without bound while  new value, never a mix. Every PRB that starts more than 64   ``ring_o_ready`` of instance 1 low for 200
                a ready is low. "Within 64 ``ring_clk`` cycles of the write"     ``ring_clk`` cycles after the frame has returned to the      ``ring_clk`` cycles under a broadcast of
                names no instant the controller can see. The only one it sees    controller uses the new value in all four instances. A       ``CFG_USERS`` and complete PRBs in all
                is the frame's return, and the document does not tie the rule    broadcast does not switch the instances at one PRB." Add to  four 64 cycles after the return. Expect
                to it. So a controller cannot tell when all four carriers run    Register ring that the return shows that every stop has      the new mask in all four outputs.
                on the new value, and the four can run PRBs of one slot on       written the value (``STATUS`` and empty addresses aside),
                different masks for longer than it expects.                      not that it still holds it, and its data word is as sent,
                                                                                 upper bits of ``CFG_USERS`` included.
C5    minor     The plan says a broadcast header no longer counts as a hit. In   Write in the plan "``header_hit`` excludes a write with bit  At stop 2, send ``0x68000000``, ``0x3``
                ``ring_node`` ``header_hit`` is used twice, for the same-cycle   27 set. ``broadcast`` is loaded on every header pop with     and expect it back unchanged. Then a write
                rewrite of the header to a response and as the D of ``hit``. A   command write and bit 27 set, as ``hit`` is, so a plain      of ``CFG_USERS`` = 0x5 to node 1, expect
                patch that gates only ``hit`` sends an own-node broadcast on as  header clears it. ``access_write`` becomes ``in_pop &&       it back unchanged and 0x3 read at node 2.
                ``0xC8000000`` with its data word unchanged. A ``broadcast``     !expect_header && ((hit && hit_write) || broadcast)``, and   Then a broadcast followed with no gap by a
                flag that a broadcast header sets and a plain header does not    ``beat_out`` and ``after_value`` stay as they are." In the   read at node 2, expect the new value.
                clear makes the data word of every later write a broadcast       interface, write "A read, or a write with bit 27 clear,
                write. The interface's general sentence ("a write or read frame  whose node address ...".
                whose node address equals ``ring_node_id`` is answered in
                place") also still covers broadcasts.
C6    minor     The plan moves the broadcast flop onto ``ring_clk`` and          Keep the flop off the chains as in the trial, and write in   The scan check of the patched netlist
                stitches it into chain 7. The specification (Spare cells,        the plan "It stays off the chains like the trial's flops,    (``checks/scan_chains.py``) finds chain 7
                Handling) and the integration notes say that a flop taken by a   so chain 7 and the delivered chain list do not change." If   on ``ring_clk`` with the length and
                fix is not scanned. The ECO flow connects only a spare flop's    chain 7 is stitched after all, the ECO flow needs the SI     inversion the plan states, and 52 spare
                CLK and D, and ``flow/check_floorplan.tcl`` wants every spare's  and SE rewiring, the check must count a chained spare, a     flops off the chains (51 if stitched).
                SE and SI tied low and counts only non-spare flops on the        new chain list with chain 7's length and inversion is
                chains. If the stitch is made, chain 7 grows by one flop and     delivered, hold in shift mode is timed at FF on the two new
                its inversion flips, since every SDFHx1 inverts, so the release  links, and both documents are changed. The ``ring_clk``
                1.2 chain list fails chain 7 on every part.                      sink count (262) in the specification grows by one in
                                                                                 either case.
C7    minor     The plan says the new routes use M1 to M5 and that sign-off      Set signal and clock routing to M2 to M5 in the release 1.3  A comparison of the ECO DEF with the
                holds M6 and above frozen. The committed ECO layout step takes   ECO run and add a comparison of M6 to M9 with release 1.2    release 1.2 DEF finds no wire or via
                the flow's routing layers (signals M2 to M7, clocks M4 to M7,    to its sign-off configuration, or drop the sentence. Signal  changed on M6 and above.
                ``flow/setup.tcl``), and the trial's sign-off freezes base       routing starts at M2, so the plan should say M2 to M5.
                layers, pins and outline only. A reroute of a touched net on M6
                or M7 would pass unnoticed and change those masks.
C8    minor     The locked bench puts random values in bits [27:8] of every      Add to the plan's Tests "Bit 27 is clear on every frame but  All twelve runs on the release 1.3 RTL
                header (``ring_header``), its model answers every write to this  a broadcast, and set at random on reads, responses and       with the changed generator, and the
                node, and the settings run sets every reserved bit. On the       reserved commands. The response model takes a write with     settings run with bit 27 set at random on
                release 1.3 RTL about half of its writes to this node come back  bit 27 set as written here and returned unchanged. The       reads, responses and reserved commands,
                unanswered, and now and then a background write to another node  settings wait counts from a broadcast's return. A bench top  expect BENCH PASS.
                lands in this stop's settings. The settings wait counts from a   with four instances in a ring carries the cases that need
                write's answer, which a broadcast never gets. The plan's test    more than one stop (C2, C4)."
                list covers none of this, and one instance cannot show a write
                reaching all four.
C9    note      We worked through the framer. The plan maps ``d`` before both    Write the table in the RTL patch as a full case with codes   Every run checks the symbol field of every
                entries and keeps ``sop`` and ``out_tlast`` on ``d``. So beat    10 to 15 given defined values, so that the changed netlist,  beat against the table. The stalls run's
                119 carries symbol 13 and ``out_tlast`` also when it waits in    the patch and the proof agree on every input.                stall after beat 117 sends beat 119
                the second entry, ``out_tuser`` still resets to zero because                                                                  (symbol 13, ``out_tlast``) through the
                ``d`` = 0 maps to 0, and the hold assertion sees no change.                                                                   second entry. The x-check expects
                Codes 10 to 15 never reach the framer, but the patch search and                                                               ``out_tuser`` zero after reset.
                the proof see them on random patterns.
C10   note      Nothing in the block tells the controller or the UCI decoder     Add to the interface "A broadcast that returns with command  Broadcast to address 0x03 on the release
                which release it is, while the symbol field and bit 27 differ    11 has met a release 1.2 ring, where only the addressed      1.2 and the release 1.3 RTL. Expect a
                between the two. A broadcast's return tells them apart, since    node took it. A broadcast to an empty address checks the     response with data 0 from 1.2 and the
                release 1.2 turns it into a response at the addressed node.      release without changing anything."                          frame unchanged from 1.3.
====  ========  ===============================================================  ===========================================================  ==========================================

The findings were taken up as follows. The interface document and the plan
carry the fixes of C1 to C5, C7 and C10, and the integration notes those of
C1 and C6. C6 went the other way from the recommendation: the broadcast
flop is stitched into chain 7, because the release keeps full scan. C9
needed nothing, since the RTL patch gives codes 10 to 15 the value 13.
The tests that cover them, on the release 1.3 RTL:

====  ==================================================================================================
ID    Covered by
====  ==================================================================================================
C1    ``test=settings``: a ``CFG_NOISE_FLOOR`` write with bits [26:8] set and bit 27 clear is answered,
      and the same frame with bit 27 set comes back unchanged under all four node addresses
C2    ``ring4_tb`` (four ring stops with their settings crossings): a broadcast held upstream of a stop
      in reset, a broadcast inside the stop at its reset, a frame cut between its beats and the
      recovery by a reset of all four rings
C3    ``test=settings``: broadcasts of both settings during a core reset, and the next PRB bit-exact
C4    ``ring4_tb``: a broadcast stalled for 200 ``ring_clk`` cycles, and every core copy new 64
      cycles after the return
C5    ``ring4_tb``: ``0x68000000``, ``0x3`` at stop 2 returns unchanged, a write for node 1 is
      answered, and a broadcast followed at once by a read returns the new value
C6    The scan shift of the patched netlist: chain 7 has 263 flops, odd, and passes
C7    Sign-off's ``frozen`` check of ``M6`` to ``M9`` and ``V5`` to ``V8``, and ``make mask-compare``
C8    All twelve runs with the changed frame generator
C9    Every run checks the symbol field of every beat, ``test=stalls`` sends beat 119 through the
      second entry
C10   ``ring4_tb``: broadcasts to 0x03 and 0xFF return unchanged. On the release 1.2 RTL the
      patched testbench sees them answered as responses
====  ==================================================================================================

Review of the 1228.8 MHz grade
------------------------------

The grade's plan (the specification's section on the 1228.8 MHz grade) was
reviewed against the requirements, the rest of the specification, the
grade's limits and constraints, and the grade's first closed layout
(sign-off slack lists, tree and hold reports, recovery report). The
findings and what was done with them:

====  ========  ============================================================  ========================================================  ============================================
ID    Severity  Failing case                                                  Fix                                                       Covered by
====  ========  ============================================================  ========================================================  ============================================
G1    serious   Input hold was derived at FF only, from the capture           Derived at both corners as late capture less early        Sign-off's hold rows of the port groups at
                register's lateness. The reference is timed at its early      reference, with no credit: 30 to 40 ps at FF, 50 to 65    SS and FF, and the hold classes by corner in
                arrival with no reconvergence credit, so ``ce_tdata[38]``     ps at SS. SS decides many port hold cells, which cost     the run record
                needs 29.7 ps at FF but 51.0 ps at SS                         the RE inputs setup time
G2    minor     The setup budgets left out the reference's derate, said       A port table with every budget and the time left, the     Sign-off's setup rows of the port groups at
                every output keeps over 200 ps (``re_tready`` +169.3 ps,      clock term (about 53 ps at SS) counted, and the sideband  SS, on both levels
                ``scan_out[5]`` +116.8 ps), and said inputs pass one buffer   inputs named as the tightest (``re_tuser[0]`` +42.5 ps)
                and a multiplexer
G3    minor     The plan said the ECO counts from sign-off's register. It     Stated as such. The pick lies within 0.1 ps of each       The ECO's reference pin set beside
                picks one register for both corners, sign-off one at each     corner's mean on the grade's layout                       sign-off's ``reference`` rows in the run
                                                                                                                                        record
G4    minor     The cut-path count used 90.0 ps, not 90.42 ps (1,054 for      Table corrected to 1,056 and 384                          Release 1.3's sign-off slack list
                1,056 ends, 382 for 384 in the lanes)
G5    minor     The RAMs' 43.6 mW was called the scaled figures, which give   Split into Liberty power and the scaled figures. The      Sign-off's power and ir on both levels
                16.06 mW. The base section still gave a 1.22% drop            base section gives release 1.3's 0.92%
G6    minor     The reach rule counted one wire per hop (3.3%), where a hop   Round trip stated (6.6% of the period), the row snapping  ``make spare-report`` on both levels
                is two (6.6%). The row pitch is 86 rows, not 0.9 x 25.92 um,  and the 67 islands given
                and the island count was missing
G7    minor     The base's claim that RAM hold needs no cells fails on the    The plan states both effects of where a RAM pin lands     Hold classes (RAM input) and the RAM offsets
                grade: ``u_re_ram0`` sits 2.9 ps before the mean and took 7                                                             of the tree report, in the run record
                hold cells, ``u_re_ram1`` 34.8 ps before it, which costs its
                input setup
G8    minor     The interface and integration documents give the base's       A section on the grade in both, with its clock, figures,  ``make views-fast`` with the LEF comparison,
                clock, arrivals, spares and chains only, and no hand-off      views and chain list                                      and the grade's scan-shift chain list
                views of the grade
====  ========  ============================================================  ========================================================  ============================================

The review was made on the closed layout while its first whole sign-off run
was going, so its power, drop and verdict, and the recovered level, were
not in it. Its recomputed power (about 60.3 mW) and drop (about 1.0%) are
set beside the measured figures in the run record.

Review of the rectangular derivative
------------------------------------

The derivative's plan (the specification's section on the rectangular
derivative) was reviewed against the requirements, the rest of the
specification, the derivative's limits and constraints, the placement
trial in both outlines (run 24) and the first closed layout of the
rectangle (run 25, read while its first whole sign-off run was going). The
review looked for faults between the parts: port budgets and pin sides, RAM
and lane distances, the tree, hold at both corners, the Vt mix and the
drop. The findings and what was done with them:

====  ========  ============================================================  ========================================================  ============================================
ID    Severity  Failing case                                                  Fix                                                       Covered by
====  ========  ============================================================  ========================================================  ============================================
X1    moderate  The band between the channel RAMs and the reorder RAMs (x     Three floorplans were tried (run 26): a partial           The band's line in the floorplan check
                131.5 to 231.7 um, y 43.1 to 69.3 um), where three channels   blockage of 55% over the band, the reorder pair moved     (``density_band``, printed as a known
                open, holds 64.1% of its rows at placement and 65.0% on the   under the west channel pair, and a blockage of 95%.       exception), sign-off's routing and drc
                final layout, over the plan's 60% per region. The floorplan   Each lost the placement (placed setup -95.5, -195.9 and   checks on both levels
                check measured only the whole southeast (49.2%)               -1,011.4 ps), so the first floorplan stands. The check
                                                                              prints the band, and the excess is listed as open
X2    minor     The global route's tightest spot moved into the               The plan says how ``ce_*`` leaves the strip (west on M6   Sign-off's routing check (overflow, router
                ``ce_ingest`` strip at the east edge (104% of its tracks,     over the RAM backs and south through the band). The       violations) and drc on both levels
                against 95% at the L's elbow), where 495 of the 1,489 hold    detailed route ends with no violation, so the strip
                buffers stand                                                 keeps its 10 um
X3    minor     The plan's group table left out lane to lane, the one group   The table gives every group with its worst path's wire,   ``make placed-groups`` (run 24), and the
                that the rectangle made worse (+23.0 ps placed, against       and the plan states the tree stage's first setup figure   tree stage's log
                +45.6 ps in the L), and the channel-to-lane worst path's      on the lanes
                wire (132.7 um)
X4    minor     The closure ECO repairs hold to 5 ps, but its own route       The plan states the margin that is kept (+4.1 ps at FF    Sign-off's FF hold rows of the port groups
                leaves ``re_tdata[6]`` at +4.1 ps at FF, and the route        on both levels) and that the route stage's figure is on   on both levels, and the ECO log
                stage hands over -6.0 ps, where the plan said 0               the router's extraction. The ECO keeps the base's
                                                                              margin, since the L's layouts may not change
X5    minor     The RAM clock pins sit -15.1 to -31.1 ps from the register    The plan gives a window of -35 to 0 ps at SS and the      The RAM rows of the tree report at SS and FF
                mean at SS, the far ones furthest ahead, and the plan's       measured offsets in place of the distance sentence
                "none far ahead" had no number
X6    minor     The block's own share of the 3% drop was not stated           The plan states the block's measured drop (0.80%) and     Sign-off's ir check on both levels
                                                                              that the rest of the 3% is the top's. The locked limit
                                                                              stays as it is
====  ========  ============================================================  ========================================================  ============================================

The review found the pin sides, port budgets, tree latency and skew, RAM
timing, Vt mix, spare islands, scan chains and outline sound. Its figures
are those of run 25, and the recovered level's run came after it.

Review of the wide-RAM derivative
---------------------------------

The derivative's plan (the specification's section on the wide-RAM
derivative) was reviewed against the requirements, the rest of the
specification, the integration notes, the derivative's limits,
configurations, constraints and RTL patch, the floorplan and flow scripts,
the first placement trial (run 29) and the first closed layout built from
it. The review looked for faults between the parts: the channel and its
pins, the read word's path to the lanes, the tree with five RAM clock pins,
hold at both corners, the Vt mix, the drop and leakage, the read-data hold,
the outline rule and the spares. Its figures are those of that first
layout, timed on the flow's extraction. The findings and what was done
with them:

====  ========  ============================================================  ========================================================  ============================================
ID    Severity  Failing case                                                  Fix                                                       Covered by
====  ========  ============================================================  ========================================================  ============================================
W1    moderate  The wide channel held no logic. Its 60% reserve kept the      The wide channel has no reserve (run 30), and the read    ``make wide-trial`` (runs 29 and 30), the
                placer out, so the 512 read registers and their hold          registers stand in it. The floorplan check holds the box  floorplan check's ``density_channel_mouth``
                buffers stood below its mouth. The box 15 um either side of   under the mouth to 60% (57.3% placed). Placed setup went  line, the route stage's overflow, sign-off's
                the channel and 17 um deep was 77.8% full at placement and    from -27.5 to +13.6 ps and the global route's congested   routing and drc checks on both levels
                81.4% on the closed layout, the route's tightest spot lay     edges from 38 to 0
                there, and neither the floorplan check nor the pin-edge
                windows saw it
W2    moderate  ``u_lanes.ce_word`` is clocked behind the lanes' clock gate   The tree keeps the base's settings. With the read         ``make hold-report`` on the closed layout
                and the read registers are not, so each bit of the bank       registers in the channel (W1) no hold buffer ends at      (run 31), sign-off's FF hold
                word needs hold delay on a path of one gate. 308 hold         ``ce_word`` on the final layout. The dependence on the
                buffers went to ``ce_word`` on the first layout, against 26   tree is listed as a weakness (doc/releases.md)
                in release 1.2
W3    moderate  The release's gain rests on the abstract views, which give    The specification and the integration notes give the      Sign-off's power check on both levels beside
                every RAM 128.9 uW of leakage whatever its size. A compiled   0.39 mW as a figure of the abstract views and say that    release 1.3's
                256x256 memory holds the bit cells of two 256x128 memories,   the SoC's own memory views decide the saving
                so the saving on silicon may be much smaller
W4    moderate  The outline basis comes from the base's synthesis as it is    The floorplan check compares the die with that of the     ``make wide-floorplan-test``, which fails the
                built, and the check held the die to the rule and the area    floorplan whose pins it copies, to the database unit      check on a pin source one step narrower; the
                cap only. A synthesis 0.84% smaller would give the wide set   (``pin_source_die``), so a moved outline fails            clean run's DEF hashes of releases 1.2 to 1.5
                a die one step narrower, and the pins copied by coordinate
                would no longer match it
W5    minor     The RAM clock window of -35 to 0 ps at SS was not met (the    The specification gives release 1.2's measured window     The RAM rows of ``make tree-report`` at SS
                RE RAMs sat +5.0 and +6.2 ps after the register mean, as in   (-24.1 to +5.4 ps) and makes hold at the RAM inputs at    and FF, sign-off's FF hold
                release 1.2) and not checked                                  FF the bar
W6    minor     The plan gave no hold-buffer counts, and placed the buffers   The counts by class and place are recorded for the        ``make hold-report`` (run 31)
                in the channel where none stood. The first layout had 2,632   closed layout, and the strip's share is listed as a
                hold buffers against 2,383 in release 1.2, 1,086 of them in   weakness
                the ``ce_ingest`` strip (521 in release 1.2)
W7    minor     The integration notes had no section on release 1.6, and the  The integration notes and the run table cover the         ``make wide-read-hold-x``, ``make views-wide``
                run table no rows for its runs                                derivative                                                and its LEF comparison
W8    minor     Three statements were wrong: the upper leg has more row area  Corrected in the specification                            The floorplan check's region lines, ``make
                west of the wide banks, not less; the spare plan is release                                                             spare-report``, the placed-groups report
                1.5's file, which follows release 1.4's method; and
                ``u_seq.re_behind`` closed by sizing at the tree stage, not
                as in the base
====  ========  ============================================================  ========================================================  ============================================

The review found the outline rule, the RAM places and orientations, the
clock-pin distances, the pin counts per um of channel, the ``out_*`` pins,
the Vt mix, the spare islands, the scan chains, the RTL patch and the read
data hold sound. A further fault came up after it. The M9 supply pins of
the first wide layouts stood 9 nm east of release 1.2's, because the wide
banks end 18 nm further east and the M7 and M9 pairs are centred on the
``ce_ingest`` strip. The LEF comparison of ``make views-wide`` failed on
``VDD`` and ``VSS``, and the grid now takes the strip's edge down to the
L's 20 nm grid, after which all 810 pins compare equal.

Review of the low-power derivative
----------------------------------

The derivative's plan (the specification's section on the low-power
derivative) was reviewed against the requirements, the rest of the
specification, the RTL patch and the constraints, with the trial layout
built from it timed on the router's extraction. The review looked for
faults between the parts: the new enables at 904.22 ps, the gated read
registers against the RAMs' clock pins and hold at FF, scan shift through
every new gate, enables and read data after each reset and while the RAMs
are idle, the four-state reset, equality at the ports cycle by cycle, and
the power estimate. The findings and what was done with them:

====  ========  ========================================================  ========================================================  ====================================
ID    Severity  Failing case                                              Fix                                                       Covered by
====  ========  ========================================================  ========================================================  ====================================
L1    moderate  The tree's saving was sized at 1.4 fF for each register   The plan quotes the tree's saving from the trial's        make power-compare (release 1.3
                taken off the always-clocked tree, which divides the      capacitance and says that the target rests on the routed  against the recovered layout, in
                gated branches' switching too. On the trial the always-   comparison alone. The recovered layout draws 12.469 mW    own-checks-lp-recovered)
                clocked core_clk network fell from 2,407.5 to 1,408.5     against 15.050, 17.1% below, with the clock root down
                fF, 0.64 fF for each of 1,570 registers, and the trunks   0.84 mW (run 34)
                to the new gates stay, so the tree saves about 0.77 mW
                and the plan's 2.3 to 2.7 mW became about 2.37 mW
                (15.8%) against 2.26 mW needed
L2    minor     The plan let the placement trial judge the ingests'       The enables are judged after the tree on sign-off's       Sign-off's gating setup at SS on
                enables, but placement times ideal clocks, so the gates'  extraction. On the trial layout at SS: re_tvalid to       both levels
                earlier clock (125 ps before the reference register at    u_re_ingest.u_beat_gate +176.4 ps, to u_write_gate
                SS) is missing there                                      +142.5 ps, ce_tvalid to u_ce_ingest.u_beat_gate +200.5
                                                                          ps
L3    minor     The plan counted four ingest gates and one gate on each   Corrected: five ingest gates (13 new gates in all), and   The trial netlist (97 gates against
                enable path. The patch adds five, and u_write_gate's      the RE write gate's enable of two gates is named          84)
                enable (accept or high_pending) passes two gates
L4    minor     The specification keeps the first register of each input  The specification states the exception and why it holds:  Sign-off's port skew items, make
                stream on an ungated clock so that no beat is lost while  the beat registers' gate opens on the accepted beat's     test-lp-lockstep
                a gate opens. The patch gates the ingests' beat           own edge, and on the trial they sit -8.7 to +14.2 ps
                registers                                                 from the register mean at SS and -5.0 to +7.3 ps at FF
L5    minor     The plan quoted the lanes' gates open for 58% to 65% of   The placed breakdown's gate shares are wrong: with ideal  The routed breakdowns, make lp-
                cycles, while the placed breakdowns gave 20% to 23%       clocks the timer does not carry the gate's activity to    issue-profiles
                                                                          its output, so only routed figures are quoted. The
                                                                          routed breakdown (65.5% of all cycles) and the RTL's
                                                                          enable (69.8% of issue cycles) agree, so the judgement
                                                                          on the lanes stands
L6    minor     The plan cited a trial record that did not exist, and     The trial's record is runs/r33_lp_trial.rst, and the      make lp-trial
                quoted release 1.3's prototype figures (15.223 mW) where  plan quotes the flow's figures
                the flow's breakdown reads 15.050 mW
L7    minor     The paired RAMs (u_ce_ram0 and 1, 2 and 3, the reorder    Kept: the wrappers stay alike and each RAM keeps its own  The lockstep and scan shift runs
                pair) share their chip enable, yet each wrapper has its   gate beside it, for three flops, three gates and their
                own ce_q and gate, three of each more than needed         clock pins (about 0.01 mW)
====  ========  ========================================================  ========================================================  ====================================

The review found sound: the field gates' enables (+341.7 and +461.9 ps at
SS), hold at the gates' enables at FF (+87 to +129 ps), hold from the RAMs
into the gated read registers at FF (+153 to +169 ps), the RAM clock pins
against the register mean, hold after the closure ECO (+2.6 ps at FF on
the trial), scan through every new gate with ``test_mode`` and the eight
``ce_q`` flops in the chains, the resets, the read register's value after
a write, equality at the ports cycle by cycle, the four-state behaviour of
``ce_q``, ``wr_bank`` and ``wr_addr`` before the first beat, and the read
and ingest terms of the power estimate.
