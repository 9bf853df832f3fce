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
                                                                                 at 2^-14 of the normalized scale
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
