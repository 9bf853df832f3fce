Runs
====

One row per run that decided something. Slack figures are in ps, at SS for
setup and at the worst of SS and FF for hold, and come from the sign-off
command where a whole run was made, otherwise from the flow's own reports
(marked *flow*). Area is the standard-cell area in um2 without fill and
taps. All RAM figures rest on the abstract, typical-only ``fakeram`` views,
so every path that touches a RAM is an estimate.

=====  =========  ======================  =========  ==========  ===========  ========  =====  ========  =======================================
Run    Commit     Stage reached           WNS        TNS         Hold WNS     Overflow  DRC    Area      Record
=====  =========  ======================  =========  ==========  ===========  ========  =====  ========  =======================================
R1     f4f93c5    synthesis at 48/64/96   --         --          --           --        --     7,695     `sizing <sizing.rst>`_
R2     402aea3    placement at 64         +24.1      0           --           --        --     9,042     `sizing <sizing.rst>`_ (flow)
R3     341391d    routed, ECO             +20.3      0           +4.5         0         1      9,782     `r3_macro_spacing <r3_macro_spacing.rst>`_ (flow)
R4     c9d0007    whole sign-off          +27.7      0           -41.0        0         0      9,612     `r4_first_signoff <r4_first_signoff.rst>`_
=====  =========  ======================  =========  ==========  ===========  ========  =====  ========  =======================================

For R1 the area is the synthesized standard-cell area at ``ISSUE_CYCLES``
96. For R2 and R3 it is the flow's design area less the RAMs, buffers and
the tree included. For R4 it is sign-off's ``cell_area_um2``.
