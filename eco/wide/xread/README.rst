Read data of idle RAMs
======================

Every RAM of lomnica_pucch sits in a wrapper (``sram_256x64``,
``sram_256x128``, and in release 1.6 ``sram_256x256``) that registers the
macro's ``rd_out`` on every ``core_clk`` edge, with no enable. A read on edge
n puts the word on ``rd_out`` after edge n, the wrapper's ``rdata`` takes it
on edge n+1, and the unit that asked for it takes ``rdata`` on edge n+2 into
a register of its own. That register is clocked through a clock gate whose
enable is the read's tag delayed by two cycles.

Our models in ``tb/models`` hold ``rd_out`` while ``ce_in`` is low. The kit's
behavioural view of the fakeram drives X on ``rd_out`` after every edge with
``ce_in`` low, and a real macro may do either. A unit that took read data
after edge n+2 would pass every bench run and could still fail on silicon.
The runs here look for such a unit by simulating the top-level testbench in
four states with RAM models that drive X as the kit's view does.

Read paths
----------

The design reads its RAMs in three places. The wide RAMs change only the
grouping of the bits into macros, so the reading units and their timing are
the same in release 1.3 and in release 1.6.

====  ==============================  ==============================  ============================  ===============================
Path  Release 1.3 RAMs                Release 1.6 RAMs                Taken into                    Gate enable at edge n+2
====  ==============================  ==============================  ============================  ===============================
re    ``u_re_ram0``, ``u_re_ram1``    as in release 1.3               ``u_lanes.g_y_half[h].word``  ``re_tag_valid[2]`` with
      (``sram_256x128``)                                                                            ``re_tag_half[2] == h``
ce    ``u_ce_ram0`` to ``u_ce_ram3``  ``u_ce_ram0``, ``u_ce_ram1``    ``u_lanes.ce_word``           ``read_tag[2].valid``
      (``sram_256x128``, two a bank)  (``sram_256x256``)
rob   ``u_rob_ram0``, ``u_rob_ram1``  ``u_rob_ram0``                  ``u_rob.g_queue[e].word``     ``read_arrive`` with
      (``sram_256x64``)               (``sram_256x128``)                                            ``write_slot == e``
====  ==============================  ==============================  ============================  ===============================

``u_lanes`` reads the two RE words in steps 0 and 1 after an issue and the
channel words back to back from step 0, and uses them from step 3
(``DATA_DELAY``). The bank multiplexers at the top select by
``re_rd_bank_delay[1]`` and ``ce_rd_bank_delay[1]``, the bank of the request
two cycles earlier, which is the same edge. ``u_rob`` issues a read only when
it has a credit, so every word has a free queue entry when it arrives.

After that edge the words live in the units' own registers. The only data
that waits for an unknown time is the reorder buffer's output, which the IDFT
drains only while ``out_ready`` is high, and it waits in the two queue
entries of ``u_rob``, not on the RAM's output. Note also that the reorder
buffer puts apply writes between its reads, and a write cycle changes
``rd_out`` even in our models (it returns the old word at the write
address), so that path could never have relied on the hold.

Running the check
-----------------

``make wide-read-hold-x`` builds both copies if needed (``make wide-source``
and ``make r13-source``) and runs ten sets. A set is named after the copy,
the RAM models and, where it is not the design's 96, the issue interval.

===========  ===================================================  ======================
Models       RAM models                                           Every run must
===========  ===================================================  ======================
hold         the copy's own, from ``tb/models``                   pass
x            ``models/``, X on ``rd_out`` after every edge         pass
             without ``ce_in``
late         ``late/``, the word one edge late and X before it    fail
===========  ===================================================  ======================

The sets ``wide-hold``, ``wide-x``, ``wide-late``, ``r13-hold``, ``r13-x``
and ``r13-late`` run the twelve runs of the copy's description, the same as
``make wide-bench``, with ``+period_ns=0.90422``. The sets ``wide-x-48``,
``wide-x-64``, ``r13-x-48`` and ``r13-x-64`` run the workload and the first
stall run at ``ISSUE_CYCLES`` 48 and 64, as ``make bench-issue`` does.
Releases 1.4 and 1.5 are built from release 1.3's copy, so the r13 sets stand
for them too.

The X models are our models with one branch added, so writes still replace
the word. The kit's view also ORs a write into the old word and clears the
array on an unknown address or write enable. Neither has to do with the
hold, and neither is modelled.

The probe ``xread_probe.sv`` runs as a second top beside the locked
testbench. On every edge out of reset it counts the cycles in which
``re_rd_data``, ``ce_rd_data`` and ``rob_rdata`` are unknown, and at the
three enables above it raises an error if the word being taken is unknown.
A run passes on a zero status with ``BENCH PASS`` and the probe's counts. It
fails on a nonzero status with ``BENCH FAIL`` or the probe's error. A run
that ends in neither way has not been judged and fails its set, whichever
result the set expects. The simulator's command line is in ``tools/sim.mk``
(*Tools*, section Steps). Each run keeps about two cores busy, so
``make -j2`` suits a share of four cores. The ten sets take about half a
minute that way.

Results are in ``build/wide/xread/summary.txt``, and every run's log and file
list in a folder per set.

Results
-------

The design does not depend on held read data, in either copy. Every run of
the hold and x sets passes and every run of the late sets fails.

===========  ====  =========
Set          Runs  Passed
===========  ====  =========
wide-hold    12    12
wide-x       12    12
wide-late    12    0
r13-hold     12    12
r13-x        12    12
r13-late     12    0
wide-x-48    2     2
wide-x-64    2     2
r13-x-48     2     2
r13-x-64     2     2
===========  ====  =========

The probe's totals over the twelve runs at ``ISSUE_CYCLES`` 96, with
1,213,013 cycles out of reset, are below. They are the same for both copies
to the cycle.

====  ===================  ===================  ========  =================
Path  Unknown cycles,      Unknown cycles,      Captures  Unknown captures,
      hold                 x                              x
====  ===================  ===================  ========  =================
re    16,831               1,183,541            22,672    0
ce    16,831               932,367              272,006   0
rob   272,371              1,193,145            11,220    0
====  ===================  ===================  ========  =================

With our models the read data is unknown only until the first read after a
reset (the reorder RAM is read last, hence its larger count).

The wrapper's register
----------------------

The register does sample X. With the X models the macro's ``rd_out`` is
unknown after every idle edge, and the wrapper passes that on one edge
later, so ``rdata`` is unknown from edge n+2 of the last access onwards. Over
the runs that is 77% of the cycles on the channel path and 98% on the other
two. It does no harm, because nothing reads ``rdata`` but the bank
multiplexers and the gated registers of the table, and those open only on
edge n+2, when ``rdata`` still holds the word.

It matters in two ways. A word stays on ``rdata`` for exactly one cycle, so
no consumer can be moved one edge later (the late models show what the
bench then sees). Gate-level simulation and X checks with the kit's view will
also show ``rdata`` and the bank multiplexers unknown for most of a run,
which is expected and is not a fault.

Faulty models
-------------

To see that the runs can fail, the late models put the word on ``rd_out``
one edge late and drive X in the cycle after the access. Every run of
``wide-late`` and ``r13-late`` fails. The workload run of ``wide-late``
reports unknown output data from the first PRB on::

   ERROR at core cycle 1679: PRB seq 0 beat 0: data xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx user 00001 last 0, expected 52db84e15974626a6147a3bb65fca01f 00001 0
   BENCH FAIL: 18 errors in test workload

and the probe finds unknown words at every capture point:

==========  ==============================
Path        Unknown captures (wide-late)
==========  ==============================
re          7,868 of 15,736
ce          7,868 of 188,640
rob         7,764 of 7,764
==========  ==============================

The RE and channel words that follow another read in the same burst arrive
as the previous word, which is known but wrong, so only the first of each
burst is counted there.

What is not covered
-------------------

Release 1.2's sources in ``rtl/`` are not run. Their ``lomnica_pucch.sv``,
``filter_lanes.sv``, ``deprecode_buf.sv`` and RAM wrappers are the same files
as in release 1.3's copy, whose patches change only ``out_framer.sv`` and
``ring_node.sv``.

The four-state runs start from X. The two ``reset_both`` runs carry
Verilator's options for a random start, which the four-state simulator does
not read, so they start from X like the others.

Gate-level netlists are not run with the X models. Sign-off's gate-level
runs use the macro models of its configuration, which are ours and hold.
