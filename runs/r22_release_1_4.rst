Run 22: the 1228.8 MHz grade
=============================

Run 22 built the 1228.8 MHz grade of release 1.3 (release 1.4) in the
working checkout: synthesis at 813.80 ps, the layout flow with the grade's
settings (``flow/fast.mk``), the recovery ECO, and the sign-off command's
whole runs of both levels. It decided the grade's synthesis settings, its
spare plan and the way its closure ECO reads the constraints.

Placement trial
---------------

The plan was judged at placement first, with scan flops, clock gates, OCV
and uncertainty in place and ideal clocks. Release 1.3's RTL was
synthesized at 813.80 ps four ways and each netlist was placed by the
base's placement stage (base spare plan, pins from the pin placer). The
aim was placed setup at SS within about 5% of the period (-40.7 ps).

===================================  ======  ============  ===================  ==================
Synthesis                            Cells   Area (um2)    Estimate of layout   Placed, SS setup
===================================  ======  ============  ===================  ==================
Base settings (RVT, LVT)             50,849  17,436        +3 ps                +6.0 ps
RVT, LVT and SLVT                    49,631  17,282        met                  not placed
Full-adder cells barred              55,745  17,994        +3 ps                +8.4 ps
SLVT and full-adder cells barred     54,343  17,819        +1 ps                -51.7 ps (``scan_out[5]``)
===================================  ======  ============  ===================  ==================

Barring the full adders took 2.4 ps at placement for 4,900 more cells, so
the grade keeps the base's synthesis settings and changes only the
constraints. The same netlist, taken on through the base's tree, routing
and ECO stages, read +21.8 ps of setup and +2.8 ps of hold in sign-off's
slack check, so the plan needed no RTL change.

Spare plan
----------

The grade's layout copies every pin of the base's floorplan to the
database unit (``flow/floorplan.tcl``), and its spare plan keeps islands
3 um off the die's edges. The first plan (a 25.92 x 21.6 um grid and a
20.5 um reach) placed 62 islands but left cells up to 28.8 um from one,
near the top and right edges, below the channel RAMs and at the notch. The
plan now scales the base's reach and grid by the period ratio and adds
islands in the gaps that the grid leaves (``flow/spares.tcl``):

==================================  =========  =====  ======================
Plan                                Islands    Gaps   Farthest cell (um)
==================================  =========  =====  ======================
25.92 x 21.6 um, no gap fill        62         --     28.8 (reach 20.5)
Base grid, fill to 20 um            79         32     within 22.5
25.92 x 21.6 um, fill to 20 um      69         7      within 22.5
Scaled grid 27.216 x 23.22 um,      67         14     21.1 (reach 22.5)
fill to 20 um (taken)
==================================  =========  =====  ======================

The spare report with the grade's plan also fails on release 1.2's layout,
whose islands 16, 30 to 34, 39, 45, 46 and 51 come within 3 um of the
die's edges: the same ten islands that release 1.3's metal-only flow had to
leave out.

Hold at the input ports
-----------------------

The grade's first closed layout met setup (+30.0 ps) but missed hold at FF
on 15 input-port ends, by up to 2.5 ps (``re_tdata[74]`` to
``u_re_ingest.wr_data[74]``), although the closure ECO had repaired hold to
5 ps. Sign-off counted that port's budget from
``u_re_ingest.high_half[2]``, early at 148.7 ps at FF. The ECO counted it
from ``u_rob.rob_wdata[32]``, early at 155.2 ps, because it reads the
constraints before the extraction and so picks the register nearest the
mean arrival on a layout without wires. Read after the extraction, the
same session picks a register within 0.1 ps of each corner's mean and
reads the port's hold within 0.5 ps of sign-off.

=============================================  ===================  ====================  ==========================
ECO                                            Hold buffers added   Sign-off hold at FF   Ends missing hold
=============================================  ===================  ====================  ==========================
Router's extraction, constraints first (base)  388                  -2.5 ps               15
Sign-off's extraction, constraints first       451                  -3.8 ps               38
Router's extraction, margin 10 ps              1,664                +2.6 ps               0
Sign-off's extraction, constraints after it    522                  +3.4 ps               0
=============================================  ===================  ====================  ==========================

The grade's ECO takes the last row. It still picks one register for both
corners: on the final closed layout, computed from sign-off's register
arrivals, that is ``u_lanes.g_lane[0].u_lane.round_product``, 0.04 ps
before the SS mean and 0.03 ps before the FF mean, where sign-off takes
``u_lanes.g_h_user[1].g_h_pass[1].g_h_antenna[1].value[27]`` at SS
(259.6 ps) and ``u_re_ingest.wr_data[95]`` at FF (161.8 ps). A 10 ps margin also closes hold, but
with three times the buffers. The base keeps the order that it was
released with, so releases 1.2 and 1.3 rebuild byte for byte.

Sign-off
--------

The closed level's first whole run failed ``power`` and ``ir``, because the
workload ran the bench at the base's period; the configurations now pass
``+period_ns=0.8138`` to it. With that, both levels passed with
``--record`` (28 and 29 checks), which wrote their figures to
``runs/signoff.csv``. Every own check passed on both levels: scan shift
through all eight chains, the four-state reset simulation, the floorplan
and scan check, the Vt mix, the spare report and the equivalence checker's
proof of the routed closed and recovered netlists against release 1.3's
RTL (scan held off).

=========================  ===============  ===============  ===============
Figure (sign-off)          Closed           Recovered        Release 1.3
=========================  ===============  ===============  ===============
func setup, SS / FF (ps)   +30.0 / +171.2   +15.1 / +171.7   +15.1 / +238.7
func hold, SS / FF (ps)    +15.6 / +3.4     +15.6 / +3.4     +17.8 / +2.9
shift setup, SS / FF (ps)  +461.1 / +637.5  +461.1 / +637.5  +330.3 / +636.9
shift hold, SS / FF (ps)   +15.6 / +3.4     +15.6 / +3.4     +17.8 / +2.9
=========================  ===============  ===============  ===============

Power is 60.51 mW closed and 60.36 mW recovered at the workload (TT), with
the bench at 0.8138 ns, against the plan's 60.3 mW; the drop is 1.00%
(7.0 mV) against the plan's 1.0%. The review's figures are in the design
review document.

Tree and hold cells (``make tree-report hold-report`` on the closed layout):

.. code-block:: text

    region     sinks      min     mean      max     skew   (SS)
    all        12977    237.4    259.6    279.2     41.8
    region     sinks      min     mean      max     skew   (FF)
    all        12977    143.9    161.9    178.7     34.8

    Hold buffers in the final layout: 1605.
    class               tree  route  eco  total
    5 margin alone        14     51  345    410
    1 port at 0 ps       595     36   71    702
    2 RAM input            2      0    5      7
    4 scan shift (SI)    274     86  101    461
    3 far leaves          23      2    0     25

Sign-off's DRC drew 94 windows in each whole run, 178 different windows of
the die's 468 over both levels. Four more draws of the recovered layout
(``--only drc --seed`` 101, 202, 303 and 404) brought that to 303 of 468
(``r22_drc_windows.txt``), each with no marker beyond the rules that stock
blocks break. The other 165 windows were not checked.
