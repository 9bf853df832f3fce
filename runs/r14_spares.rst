Run 14: spare-cell islands in the base layers
==============================================

Release 1.2 puts spare cells into the base layers, so that a later
functional fix can be made in metal and vias alone. The plan is in
``flow/spare_plan.txt`` and the specification (section Spare cells), the
placement stage creates the islands from it (``flow/spares.tcl``), and
``make spare-report`` holds a layout to it. The RTL, the outline and the
testbench are those of release 1.1.

Grid
----

A script of the session (not kept) tried staggered and plain grids over the
standard-cell area of the L, with every logic cell of the release 1.1
placement, and counted islands against the largest Manhattan distance from
a cell to an island's centre. Islands that fall on a RAM move along their
row into the channel or the strip beside it, or are dropped. The RAM
channels are 84 um tall and 10 um wide, so a grid that skips them leaves
their read-data flops 30 um or more from any island. A staggered grid of
30.24 x 25.92 um (site and row multiples) gave 52 islands and 23.7 um, the
fewest islands of any grid under 25 um.

Placement
---------

Spares are fixed, and a fixed cell under a placement blockage fails the
placement check (DPL-0033: 276 spares under the channel reserves). Cutting
each channel's 60% reserve into pieces around its islands at the start of
placement let global placement crowd the channels, and legalisation then
moved read-data flops up to 86 um into the east strip:

================================  ============  ===========  ==============
Placement (flow, ideal clocks)    Max move      Setup WNS    TNS
================================  ============  ===========  ==============
Release 1.1, no spares            44.3 um       +8.2 ps      0
Islands after global placement,   90.5 um       -511.9 ps    -3,404 ps
reserves cut at once
Islands before global placement,  86.4 um       -394.5 ps    -2,795 ps
reserves cut at once
Islands before global placement,  45.1 um       +37.3 ps     0
reserves cut after legalisation
================================  ============  ===========  ==============

The islands are now fixed before global placement, under the whole
reserves, and the reserves are cut only once the cells are legal. A second
legalisation then moves nothing, and the placement check passes.

First trial and the mix
-----------------------

The first mix held one each of AND2, OR2, AO21 and AO22 and two each of
NAND2 and NOR2 an island (23 cells). The trial patch (run 15) mapped onto
14 OR2 and 8 AO22, and the nearest free OR2 and AO22 lay up to 100 um from
where their gates belonged; barring them in turn moved the patch to AND2,
AO21 and NOR2, which ran short the same way. The mix now holds three RVT
and one LVT of each of NAND2 and NOR2, four inverters, and the inverting
AOI and OAI forms (24 cells an island), and the mapping uses those.

Result
------

On the released layout (``make spare-report``, run 16)::

    islands: 52, complete: 52
    spare cells: 1248 (2.18% of 57193 placed cells)
    largest distance from a logic cell to a complete island: 23.7 um (input464)
    SPARE REPORT PASSED

``make spare-report-test`` takes one XOR2 out of island 07 and passes only
because the report then fails::

    FAIL island 07: mix differs (missing {'XOR2x1_ASAP7_75t_R': 1}, extra {})
    FAIL u_idft.high_product\[2\]$_DFF_P_ is 38.6 um from the nearest complete island (reach 25.0 um)
