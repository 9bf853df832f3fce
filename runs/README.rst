Runs
====

The RTL was frozen at commit 341391d, after the runs of the sizing trial,
and the outline with it (commit c35972a fixes its cell area in the
floorplan script). Later changes are to constraints, the flow and the
bench, and one to the RTL: the pivot clamp at 2^-10 (commit 211cd75, run
37), after which the outline's cell area is kept as a figure in
``flow/flow.mk``.

One row per run that decided something. Slack figures are in ps, at SS for
setup and at the worst of SS and FF for hold, and come from the sign-off
command where a whole run was made, otherwise from the flow's own reports
(marked *flow*). Area is the standard-cell area in um2 without fill and
taps. All RAM figures rest on the abstract, typical-only ``fakeram`` views,
so every path that touches a RAM is an estimate.

=====  =========  ======================  =========  ==========  ===========  ========  =====  ========  =======================================
Run    Commit     Stage reached           WNS        TNS         Hold WNS     Overflow  DRC    Area      Record
=====  =========  ======================  =========  ==========  ===========  ========  =====  ========  =======================================
1      f4f93c5    synthesis at 48/64/96   --         --          --           --        --     7,695     `sizing <sizing.rst>`_
2      402aea3    placement at 64         +24.1      0           --           --        --     9,042     `sizing <sizing.rst>`_ (flow)
3      341391d    routed, ECO             +20.3      0           +4.5         --         1      9,782     `r3_macro_spacing <r3_macro_spacing.rst>`_ (flow)
4      c9d0007    whole sign-off          +27.7      0           -41.0        --         0      9,612     `r4_first_signoff <r4_first_signoff.rst>`_
5      5a459eb    whole sign-off          +47.1      0           +13.4        19         0      9,700     `r5_second_signoff <r5_second_signoff.rst>`_
6      c35972a    whole sign-off, PASS    +47.1      0           +13.4        19         0      9,700     `r6_signoff_pass <r6_signoff_pass.rst>`_
7      c35972a    recovery ECO, PASS      +22.2      0           +13.4        19         0      9,700     `r7_recovery <r7_recovery.rst>`_
8      0a6868a    make signoff, clean     +47.1      0           +13.4        19         0      9,700     `r8_clean_rebuild <r8_clean_rebuild.rst>`_
9      49c1570    release 1.0, clean      +47.1      0           +13.4        19         0      9,700     `r9_release <r9_release.rst>`_
10     49c1570    causes of hold repair   --         --          --           --        --     --        `r10_causes <r10_causes.rst>`_
11     a7cf2e3    tree and hold trials    +33.7      0           +2.1         --        --     --        `r11_tree_hold <r11_tree_hold.rst>`_ (flow)
12     a7cf2e3    whole sign-off, record  +33.7      0           +2.1         11         0      9,159     `r12_release_1_1 <r12_release_1_1.rst>`_
13     dfde78d    release 1.1, clean      +33.7      0           +2.1         11         0      9,159     `r13_release_1_1 <r13_release_1_1.rst>`_
14     b753978    spare islands, placed   +37.3      0           --           --        --     --        `r14_spares <r14_spares.rst>`_ (flow)
15     2a09750    metal-only ECO trial    +15.3      0           +2.9         --         0      9,409     `r15_metal_eco_trial <r15_metal_eco_trial.rst>`_
16     5a55182    whole sign-off, record  +36.9      0           +2.9         12         0      9,409     `r16_release_1_2 <r16_release_1_2.rst>`_
17     06c5672    release 1.2, clean      +36.9      0           +2.9         12         0      9,409     `r17_release_1_2 <r17_release_1_2.rst>`_
18     4c984cc    release 1.3 ECO         +14.3      0           +2.9         --        0      9,409     `r18_release_1_3 <r18_release_1_3.rst>`_
19     2924a8a    release 1.3, clean      +14.3      0           +2.9         --        0      9,409     `r19_release_1_3 <r19_release_1_3.rst>`_
20     c26ba2b    release 1.3 ECO again   +15.1      0           +2.9         --        0      9,409     `r20_release_1_3 <r20_release_1_3.rst>`_
21     60ac44b    release 1.3, clean      +15.1      0           +2.9         --        0      9,409     `r21_release_1_3 <r21_release_1_3.rst>`_
22     c8d8fa9    1228.8 MHz, record      +30.0      0           +3.4         11        0      9,450     `r22_release_1_4 <r22_release_1_4.rst>`_
23     4b69cdf    release 1.4, clean      +30.0      0           +3.4         11        0      9,450     `r23_release_1_4 <r23_release_1_4.rst>`_
24     07ae177    derivative, placed      +9.3       0           --           --        --     --        `r24_rect_placement <r24_rect_placement.rst>`_ (flow)
25     07ae177    derivative, record      +37.9      0           +4.1         19        0      9,293     `r25_release_1_5 <r25_release_1_5.rst>`_
26     07ae177    band trials, placed     -95.5      --          --           --        --     --        `r26_band_trials <r26_band_trials.rst>`_ (flow)
27     14f80f7    release 1.5, clean      +37.9      0           +4.1         19        0      9,293     `r27_release_1_5 <r27_release_1_5.rst>`_
28     43009fd    derivative DRC draws    --         --          --           --        0      --        ``r28_drc_windows.txt``
29     1e1361e    wide RAMs, placed       -27.5      -38.8       --           --        --     --        `r29_wide_placement <r29_wide_placement.rst>`_ (flow)
30     425e5b9    wide RAMs, placed       +13.6      0           --           --        --     --        `r30_wide_placement <r30_wide_placement.rst>`_ (flow)
31     9030c52    wide RAMs, record       +26.9      0           +0.9         0         0      9,274     `r31_release_1_6 <r31_release_1_6.rst>`_
32     11c55ae    release 1.6, clean      +26.9      0           +0.9         0         0      9,274     `r32_release_1_6 <r32_release_1_6.rst>`_
33     c913e79    low power, placed       +12.5      0           --           --        --     --        `r33_lp_trial <r33_lp_trial.rst>`_ (flow)
34     c304099    low power, record       +30.4      0           +8.1         15        0      9,396     `r34_release_1_7 <r34_release_1_7.rst>`_
35     1be748f    wide DRC draws          --         --          --           --        0      --        ``r35_wide_drc_windows.txt``
36     46ad6ec    release 1.7, clean      +30.4      0           +8.1         15        0      9,396     `r36_release_1_7 <r36_release_1_7.rst>`_
37     4692ba6    pivot clamp, 11 levels  +31.1      0           +3.4         20        0      9,368     `r37_pivot_clamp <r37_pivot_clamp.rst>`_
38     16c0c77    layouts, clean clone    --         --          --           --        --     9,368     `r37_pivot_clamp <r37_pivot_clamp.rst>`_
39     c6e3b8c    cause reports           --         --          --           --        --     --        `r39_cause_reports <r39_cause_reports.rst>`_ (flow)
40     c6e3b8c    11 levels, clean        +31.1      0           +3.4         20        0      9,368     `r40_clean_rebuild <r40_clean_rebuild.rst>`_
41     0a63af1    model sweep             --         --          --           --        --     --        `r41_dependent_sweep <r41_dependent_sweep.rst>`_
42     46ad6ec    low power, hold trace   --         --          --           --        --     --        `r42_lp_hold_trace <r42_lp_hold_trace.rst>`_ (flow)
=====  =========  ======================  =========  ==========  ===========  ========  =====  ========  =======================================

For run 1 the area is the synthesized standard-cell area at ``ISSUE_CYCLES``
96. For runs 2 and 3 it is the flow's design area less the RAMs, buffers and
the tree included. For runs 4 and later it is sign-off's ``cell_area_um2``.

Overflow is the global router's count of gcell edges over their derated
capacity after its last pass. In runs 5 and 6 all 19 such edges still had
free tracks, and detailed routing finished with no violation. It was not
kept for runs 3 and 4.

Run 14's slack is the placement stage's own (ideal clocks), and run 15's
is the trial's sign-off on the patched recovered layout. Runs 18 and 20 are
sign-off runs of the release 1.3 ECO on that layout, which reroutes 73 and
75 nets on M2 to M5 and has no global route of its own; run 20 keeps the
change out of the abstract's edge band.

``layout.png`` is the placement of the release 1.2 layout, drawn by
``flow/placement_picture.py`` (``make placement-picture``), and
``layout_routed.png`` the routed layout, drawn by ``flow/picture.tcl``
(``make picture``), both from run 37, like the other pictures.
``signoff_eco_trial.txt`` is an excerpt of run 15, and ``signoff.csv``
holds the figures written by the sign-off command's ``--record`` in the
runs that the README's table names (runs 16 to 34), with the rectangle's
wire renewed in run 37. ``r18_drc_windows.txt`` lists the DRC windows over
run 18's layout of release 1.3 and the draws that reached them,
``r20_drc_windows.txt`` those of run 20's layout in the working build, and
``r21_drc_windows.txt`` those of the clean rebuild, with all nine seeds.
``r23_views_fast.txt`` is the grade's LEF comparison and hand-off timing, and
``r22_drc_windows.txt`` the DRC windows drawn on the grade. Run 22's slack is the grade's
closed level at 813.80 ps; its recovered level has +15.1 ps.

Run 24's slack is the rectangle's placement stage's own (ideal clocks),
with the same netlist at -14.0 ps in the L. Run 25's slack is the
derivative's closed level; its recovered level has +15.2 ps. Run 26's is
the best of the three floorplans it tried, none of which was taken.
``r24_placed_groups.txt`` is the unit
groups of run 24 (generated by ``make placed-groups``), and
``r25_views_rect.txt`` the derivative's pin comparison and hand-off timing,
``r25_group_slack.txt`` the slack by path group of release 1.3 and the
derivative (generated by ``make group-slack``). Run 27 rebuilt all seven configurations; its row gives the
derivative's closed level. ``r28_drc_windows.txt`` lists the DRC windows
drawn on the derivative by run 27's two whole runs and run 28's eight
seeds.

Runs 29 and 30 are the wide-RAM derivative's placement trials, before and
after the wide channel lost its cell reserve; their slack is the
placement's own at SS (ideal clocks), beside +30.2 ps for release 1.2's
placement. ``r29_wide_placed_groups.txt``, ``r29_wide_pin_edges.txt``,
``r30_wide_placed_groups.txt`` and ``r30_wide_pin_edges.txt`` are their
unit groups and pin-edge congestion (generated by ``make wide-trial``).
Run 31's slack is the derivative's closed level; its recovered level has
+15.4 ps. ``r31_pin_edges.txt`` is the congestion beside the
RAMs' pin edges after the tree, on its layout and release 1.2's
(generated by ``make pin-edge-congestion``), ``r31_group_slack.txt`` its
slack by path group, ``r31_views_wide.txt`` its LEF comparison and
hand-off timing, and ``r31_drc_windows.txt`` the DRC windows that its two
whole runs drew. Run 32 rebuilt all nine configurations; its row gives the
wide-RAM derivative's closed level.

Run 33 measured release 1.3's power at the workload by class and unit
(``r33_power_r13.txt``, generated by ``make power-r13``), the enables in
each cycle of an issue on both RTLs (``r33_issue_profile_r13.txt`` and
``r33_issue_profile_lp.txt``, ``make issue-profile``) and the low-power
derivative's placement beside release 1.2's (``r33_lp_placed_groups.txt``
and ``r33_lp_placed_power.txt``, ``make lp-trial``); its slack is the
placement's own at SS. Run 34's slack is the derivative's closed level;
its recovered level has +15.4 ps. ``r34_lp_power.txt`` is the
power of both recovered layouts side by side (``make power-compare``),
``r34_power_lp_recovered.txt`` and ``r34_power_lp_closed.txt`` the
derivative's breakdowns, ``r34_group_slack.txt`` its slack by path group,
``r34_views_lp.txt`` its LEF comparison and hand-off timing, and
``r34_hold_classes_lp.txt`` its hold buffers by class. Run 35 drew the
wide-RAM derivative's DRC in eight more seeds (``r35_wide_drc_windows.txt``,
``make wide-drc-windows``).

Run 36 rebuilt all eleven configurations from a clean checkout with the
release bars; its row gives the low-power derivative's closed level.

Run 37 laid out all six layouts again after the pivot clamp's change and
signed off all eleven levels with the release bars in the working build;
its row gives release 1.2's closed level. The eleven ``signoff_*.txt``
named after the levels are excerpts of its release runs, ``r37_lp_power.txt`` the
low-power derivative's power against release 1.3's on the recovered
layouts (``make power-compare``), ``r37_power_lp_closed.txt`` the
derivative's closed breakdown (``make power-lp``), and
``r37_drc_windows.txt`` the DRC windows over release 1.3's change (``make
r13-drc-cover``). The pictures ``layout*.png`` are drawn from its layouts.

Run 38 made the six layouts of run 37 again in a fresh clone of commit
16c0c77 with an empty build and home (``make signoff``'s first two
phases), and every DEF came out byte for byte as run 37's; its record is
the last section of ``r37_pivot_clamp.rst``.

Run 39 ran the cause reports of every configuration on run 37's layouts
(``make cause-reports``): ``r39_group_slack.txt`` holds the slack by path
group and ``r39_pin_edges.txt`` the congestion beside the RAMs' pin edges,
both written by that target.

Run 40 rebuilt all eleven levels from a clean checkout of commit c6e3b8c
with the release bars (``make signoff``, 175 minutes); every DEF and every
sign-off figure came out as run 37's. Its row gives release 1.2's closed
level.

Run 41 drew the model check's constructions of nearly dependent users for
millions of REs in the model (``make model-sweep`` of commit 0a63af1,
``r41_dependent_sweep.rst``): no entry of L saturated, and the users
outside came within 400 LSB of the float MMSE in all but 0.5 to 1.5 REs per
million. No layout or sign-off run was made.

Run 42 made the low-power derivative's layout of run 34 again (``make lp``
of commit 46ad6ec, ``6_final.def`` d5b0faa1 as run 34's) and ran the hold,
tree and gate reports on it and on run 37's layout
(``r42_lp_hold_trace.rst``); ``r42_gates_run34.txt`` and
``r42_gates_run37.txt`` are the gate reports (``make gate-report``).
