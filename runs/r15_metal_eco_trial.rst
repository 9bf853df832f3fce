Run 15: a metal-only ECO tried on the spare cells
=================================================

Before release 1.2 was handed off, a small functional change was made on
its recovered layout with spare cells, metal and vias only, to find out
whether the spare plan and the ECO flow carry a late fix. The change stays
out of the release: it is a pair of patches in ``eco/trial/`` that make
applies to a copy. ``make eco-metal`` runs the flow and
``signoff run signoff/lomnica_pucch_eco_trial.toml`` judges the result,
with ``[frozen]`` holding base layers, pins and outline to the released
layout (``build/eco/recovered.def``).

The change
----------

The IDFT rounds each output part to Q1.15 with ties to even instead of
half up, and clips to -32767 instead of -32768 (``eco/trial/README.rst``).
Bit 0 of each of the eight output parts changes, and two registers are new:
a flag for a part of a single term and the finished sum's bit 14, both
loaded a cycle early beside the accumulator. The locked testbench passes all
twelve runs on the trial RTL with cases from the trial model
(``make eco-trial-bench``), and six of them fail on the released RTL.

What the trials found
---------------------

Each finding changed the plan or the flow before the next try.

1. With the first spare mix (one OR2 and one AO22 an island), the patch
   mapped onto 14 OR2 and 8 AO22, and the nearest free ones lay up to
   100 um away. The mix moved to NAND2, NOR2 and inverters (run 14).
2. The first form of the change tested 15 bits of the accumulator's adder
   output for a tie and registered the result. On spares with 25 to 50 um
   wires that path missed setup by 299.6 ps at SS, and the adder's output
   nets broke the 320 ps slew limit (334 ps). A metal-only fix can neither
   resize nor add cells, so the change was reworked to start its new logic
   at registers.
3. On plain random patterns the patch search took the new rounding bit for
   an old net, because no pattern made the low 14 bits of the accumulator
   zero. Patterns now hold fields of bits at one value and take powers of
   two of either sign, so that ties and the edges of clips are hit.
4. The patch copied the eight output multiplexers (38 to 47 gates), and
   no round placed it within twice the reach. The search now keeps an old
   gate and rewires one of its pins where one function fixes every changed
   register behind it: the eight multiplexers stay and take the new
   rounding bit on one pin each.
5. The equivalence check of sign-off then still failed on the eight output
   bits: the old clip net (below -32768) had been reused for the new one
   (below -32767), which differs only at -32768. The power-of-two patterns
   of item 3 reach that value, and the patch now builds the new compare.
6. Run through the layout rules, the proof's sub-make rebuilt the base
   layout from the changed netlist. The proof now takes a copy of the
   patched netlist that no rule makes.
7. Spare flops renamed after the new registers counted in sign-off's
   frozen figures as two cells removed and two added, against the trial's
   goals of none. Sign-off pairs the new registers by function, so the
   spares keep their names.

Result
------

The patch search (``make eco-patch``) on the released recovered netlist and
the trial's synthesized one::

    compare: 8 changed, 2 new, 0 removed registers, 0 output ports, 0 RAM pins differ
    rectified: 8 of 8 changed registers, 8 pin rewires, 1 new functions
    patch: 17 cells, 36 old nets (0 through an inverter), 2 new register outputs, 3 outputs

Mapped onto the spare functions, the patch is 38 gates (19 NAND2, 10 NOR2,
5 INV, 3 OAI21 and 1 AOI21) and two flops. The first round placed it, with
the largest detour 52.6 um from where a gate belongs, a NAND2 near the
IDFT: the islands there hold four NAND2 each, and this patch needs 19.

==================================  ==========================================
Figure                              Trial
==================================  ==========================================
Spares used                         40 (38 gates, 2 flops) of 1,248
Islands touched                     6 of 52
Old gates rewired                   8 (one pin each, the output multiplexers)
Nets touched, wires removed         86, 46
Layout step                         about 10 s, no router violation
Cells added, removed, moved         0, 0, 0 (sign-off's frozen figures)
Nets rerouted                       86 (sign-off's frozen figures)
Setup at SS, hold at FF             +15.3 ps, +2.9 ps (released: the same)
Worst setup through a patch net     +124.2 ps at SS (router's extraction)
Power at the workload               54.33 mW (released: 54.33 mW)
==================================  ==========================================

The patched netlist, simulated again with the spares in it against the
trial's netlist, differs in no register::

    compare: 0 changed, 0 new, 50 removed registers, 0 output ports, 0 RAM pins differ

(the 50 are the unused spare flops). ``make eco-trial-signoff`` ran the
sign-off command in the view that holds the trial's cases, with
``--only design,bench,gatesim,logic,timing,layout,decks,goals``::

    SIGNOFF PARTIAL lomnica_pucch_eco_trial (not signed off): 26 passed;
    not applicable: antenna; not run: lock, coverage, mutants, rebuilt,
    levels, faults, record

Every check that ran passed: ``frozen`` with base layers, pins and outline
kept, ``equiv`` against the trial's synthesized netlist, ``rtl`` against the
trial RTL (all but 914 of 40,689 points proved, the apply accumulators on
random cycles as in the release), ``gatesim`` with the locked testbench and
the trial's cases on the patched netlist, timing at both corners in both
modes, DRC on 94 windows, LVS, power and drop, and the goals of no cell
added, removed or moved. An excerpt is in ``signoff_eco_trial.txt``.

Left out, with the reason:

- ``coverage`` and ``mutants`` judge the testbench on the RTL and stay with
  the release, whose runs they passed; the trial changes one function of
  the IDFT.
- ``lock``, ``rebuilt``, ``levels``, ``faults`` and ``record`` have nothing
  to judge in a trial: no locked copy, view, partition, fault or recorded
  figure belongs to it.
- ``antenna``: the kit has no antenna rules.

Verdict and what remains
------------------------

The spare plan carried the trial: a fix of 38 gates and two registers in
the IDFT was made in metal and vias alone, met timing with no slack lost at
the worst ends, and passed every check that the trial ran. The NAND2s near
the IDFT are the limit: a larger fix there would reach islands 50 um and
more away. The plan was not changed again, because the worst detour costs
no slack on this change; a later base should hold more NAND2 and NOR2 an
island where the lower leg is dense.

The equivalence checker of the project (``make equiv-eco``, the last step
of ``make eco-metal``) did not decide the patched netlist against the trial
RTL: it left the next states of the eight changed output registers
undecided when its search ran out, and ended with exit 2, so
``make eco-metal`` fails there. This stays a listed miss of the trial. The
proof of the patch rests instead on two steps that did decide: sign-off's
``equiv`` proves the patched netlist equal to the trial's synthesized
netlist register by register, and the equivalence checker proves that
netlist equal to the trial RTL (``make equiv`` with the trial's sources,
exit 0).

The flow's own simulation of the patch on random patterns missed rare
changes twice (items 3 and 5), and only the sign-off equivalence check
found the second. The biased patterns cover the cases seen here, but the
search still proves nothing by itself: the sign-off ``equiv`` check is what
shows that a patch is right.
