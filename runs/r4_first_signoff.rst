Run 4: the first whole sign-off run
===================================

The first whole run of the sign-off command (commit c9d0007, layout built
from it) passed 17 checks, among them placement, routing, LVS, DRC (no
marker beyond the stock blocks' rules), coverage, mutants, bench, clocks,
corners and sdc. Functional timing met at every corner: setup +27.7 ps at
SS, hold +19.7 ps at SS and +4.5 ps at FF. It failed these:

.. code-block:: text

   ERROR rtl  ... final.v:232910: ERROR: Cannot add cell `\scan_en_tree_0_1'
         because a signal with the same name was already created
   FAIL  parasitics  244 of 64797 loaded nets have no or partial parasitics:
         scan_en_tree_0_1, scan_en_tree_0_10, ...
   FAIL  electrical  port_buffers: 232 ports meet logic with no buffer or pad
         between: ce_tvalid, core_rst_n, out_tready, re_tdata[101], ...
   FAIL  slack  hold/shift/SS: -0.041041 ns, core_rst_n to
         u_core_reset.meta$_DFF_P_/D
   FAIL  exceptions  1 of 18 exceptions have no reason: set_false_path at
         constraints/shift.sdc:74
   ERROR record  runs/signoff.csv has no row for lomnica_pucch

Diagnosis and fixes, each in the next layout:

* The scan stage named each buffer of the ``scan_en`` tree and its output
  net alike. The netlist reader refuses that, which stopped equivalence,
  the RTL check, structure, crossings, gate-level simulation, power and the
  drop analysis, and the extractor left those nets without parasitics. The
  nets now take a ``_net`` suffix.
* The placement stage now buffers every switching port (613 input and 191
  output buffers).
* In shift mode the path from a reset pin to the D pin of its synchronizer's
  first flop is never captured, because ``scan_en`` selects SI. Its hold
  check is cut in the shift constraints with that reason. Setup keeps its
  budget.
* Each crossing exception now has its reason on the line right above it.
* The next whole run records its figures.

Not judged in this run: gatesim, equiv, rtl, structure, crossings, power and
the drop, all for the netlist reader's error.
