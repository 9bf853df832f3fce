Run 6: sign-off of the closed design
====================================

The third whole run (layout from commit c35972a, with the shift-mode
crossing entry of run 5 removed) ended in SIGNOFF PASS, with 28 checks
passed and five not applicable (no frozen start, no antenna rules in the
kit, no committed views to rebuild, no hardened level, no planted fault).
The layout is the same as run 5's, so its figures are too. The whole run
took 23 minutes on 8 cores. An excerpt of its report is in
``signoff_closed.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 163 s
   PASS  ir           2 of 2 items passed, 1089 s
   PASS  drc          3 of 3 items passed, 1243 s
   PASS  mutants      2 of 2 items passed, 1352 s
   SIGNOFF PASS lomnica_pucch: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The project's own checks on the same layout also passed:

====================  =====================================================
Check                 Result
====================  =====================================================
scan-shift            500 bits through each of the 8 chains, lengths 1,844
                      to 1,845 on core_clk and 262 on ring_clk
vt-mix                RVT 77.4%, LVT 18.1%, SLVT 4.5% of 62,071 cells
xcheck                no control output unknown after both resets
check-floorplan       54.2% of the L core, every region at most 45.7%
equiv-layout          routed netlist equal to the RTL, scan held off
clock-report          core_clk skew 66.3 ps at SS and 39.6 ps at FF
====================  =====================================================

Not checked here: the routed design's shift mode by simulation of capture
(only shift is simulated), and timing of a top that uses the hand-off views.
