Run 33: power breakdown of release 1.3 and placement trial of the low-power derivative
======================================================================================

Run 33 measured where release 1.3 spends its power at the workload and
judged the low-power derivative's changes at placement. It ran in the
working build at the flow of commit c913e79 and the derivative's RTL of
commit 57e684f (``make power-r13 lp-trial issue-profile``).

Breakdown of release 1.3
------------------------

The workload run of the testbench on release 1.3's netlist (73,595 core
cycles, the run that sign-off's power check simulates) took 12 minutes in
four states and gave the activity of all 59,443 driven nets, none missing.
The timer took each cell's power at TT on the layout's extraction.
Standard cells draw 15.050 mW and the RAMs' abstract views 24.833 mW.
Sign-off's own power check on the same layout reads 15.07 mW for the cells
(clock, sequential and combinational groups) and 54.33 mW in all, since it
adds its estimate of the RAMs' array power. The full tables are in
``r33_power_r13.txt`` (generated).

===============  ========  =========  =======  ======
Class (mW)       Internal  Switching  Leakage  Total
===============  ========  =========  =======  ======
Clock tree       0.927     2.032      0.003    2.962
Clock gates      0.052     0.017      0.000    0.069
Register clock   4.288     0.000      0.000    4.288
Register data    2.023     0.584      0.005    2.612
Combinational    1.980     3.125      0.013    5.119
===============  ========  =========  =======  ======

By unit the lanes lead with 5.761 mW, then the clock root (2.062 mW, the
tree above the gates), ``u_apply`` (1.691), ``u_ldl`` (1.264) and the RAM
wrappers' read registers (1.207). Of 13,173 registers, 2,546 are clocked on
every cycle, and they draw 2.53 mW at their clock pins: the read registers
896 (0.974 mW), ``u_ce_ingest`` 406 (0.442), ``u_re_ingest`` 311 (0.338),
``u_seq`` 236 (0.257) and 697 more in ten units. Most existing gates are
open for 1% of cycles, the lanes' for 58% to 66%, the multipliers' for 39%
to 55% and the normalizer's ring for 26%.

The issue profile (``r33_issue_profile_r13.txt``, ``make issue-profile``)
runs the workload on the RTL with a monitor of every gate's enable and
every RAM's chip enable, by cycle of the 96-cycle issue. The channel RAMs
are enabled in cycles 1 to 24 (13% of issue cycles), the RE RAMs in cycles
1 to 3 (2%), the reorder RAMs in six bursts from cycle 32 (2%). The lanes
work in cycles 4 to 70, the normalizer's ring in 72 to 95 and 0 to 3, the
inversion's multiplier in 13 to 56. From this the plan took the read
registers and the ingests' beat registers as the changes.

Placement trial
---------------

The derivative's RTL was synthesized with the base's settings (49,530
cells, 13,181 registers, 170 fewer cells than release 1.3's synthesis,
since the beat registers lost their multiplexers) and placed in the L with
the base's floorplan and pins. ``make placed-groups`` timed it beside
release 1.2's placement at SS on placement estimates with ideal clocks,
scan flops, gates, OCV and uncertainty (``r33_lp_placed_groups.txt``).

============================  ==============  ================
Figure, placed, SS            Derivative      Release 1.2
============================  ==============  ================
Worst setup slack             +12.5 ps        +30.2 ps
Total negative slack          0               0
Ends under +45 ps             72              50
Worst lane-to-lane end        +22.9 ps        +43.5 ps
============================  ==============  ================

The aim (within about 5% of the period) is met. The worst ends are
``u_apply``'s accumulator, untouched by the change, and no end under
+45 ps is a new gate's enable.

Both placed designs' power was taken by the same scripts with ideal clocks
at 29.0 ps, release 1.3's mean clock slew at the registers
(``r33_lp_placed_power.txt``). Without a tree the clock tree's class is
empty, so the comparison shows the registers' and gates' share only.

===============  ============  ============  =======
Class (mW)       Release 1.2   Derivative    Change
===============  ============  ============  =======
Clock gates      0.410         0.445         +0.035
Register clock   3.519         1.924         -1.595
Register data    2.536         2.270         -0.266
Combinational    5.218         5.305         +0.087
Standard cells   11.683        9.944         -1.739
===============  ============  ============  =======

The registers' clock fell by 1.6 mW, as planned. The comparison's
target line reads MISSED at 14.9%, but it has no tree, which the target
counts, so the routed layouts decide (run 34). The placed gate shares are
wrong: with ideal clocks the timer does not carry a gate's activity to its
output, so the lanes' gates read 20% to 23% there against 65.5% on the
routed layout and 69.8% of issue cycles in the RTL (finding L5 of the
design review). The placed figures judge direction only.
