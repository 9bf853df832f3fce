Runs 1 and 2: sizing the issue interval
=======================================

The plan sets ``ISSUE_CYCLES`` within 48 to 96 so that the placed design
comes nearest to 50,000 cells, and never pads the design to get there. We
synthesized the full RTL at commit f4f93c5 at the three points of the range,
at SS with RVT and LVT and the project's keep-registers settings.

==============  =====  =========  ==========  ===========  ===================
ISSUE_CYCLES    Lanes  Cells      Registers   Area (um2)   Worst slack, ideal
==============  =====  =========  ==========  ===========  ===================
48              5      64,015     15,975      19,420.7     -189.9 ps
64              4      53,118     13,585      17,794.7     -253.5 ps
96              3      49,657     13,172      17,326.1     -255.0 ps
==============  =====  =========  ==========  ===========  ===================

The area includes the RAMs' Liberty area of 9,631.6 um2. Slack here is the
synthesis tool's figure with ideal clocks and wires by fan-out, before any
repair. Its layout estimate met 904 ps at every point, with 3 to 7 ps to
spare.

Only the lanes scale with the interval. The inversion, apply and IDFT are
built once and time-shared at every interval, and registers are a quarter of
the cells, each with an inverter, since the kit's flops have only QN and the
netlist keeps every register's polarity.

An earlier placement at 64 (run 2, commit 402aea3, RTL before the last unit
changes) gave 63,651 placed cells for 60,683 synthesized, so placement with
repair added about 5% before the clock tree and hold repair. The plan's
review expected 15 to 30% in all. From 49,657 that projects to 57,000 to
65,000 placed cells at 96 and 61,000 to 69,000 at 64.

Decision: ``ISSUE_CYCLES`` is 96, the end of the range nearest the planned
size, with three lanes and 11,520 cycles per PRB. The throughput goal in the
limits (at most 11,520 cycles) follows from it. The design is still above
the plan's estimate of 50,000 cells, and nothing is added or removed to
change that. Run 4 placed 60,868 cells, inside the projection.
