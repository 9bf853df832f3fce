Run 30: the wide channel without a reserve
==========================================

Run 29 left the wide banks' channel almost empty, because the channel
reserve (a partial blockage at 60%) kept the placer out of it. Run 30
placed the same netlist with the reserve on the RE channel only (commit
425e5b9, ``make wide-trial``). Nothing else changed.

==============================  ================  ================  ================
Figure, placed, SS              Run 29            Run 30            Release 1.2
==============================  ================  ================  ================
Worst setup slack               -27.5 ps          +13.6 ps          +30.2 ps
Total negative slack            -38.8 ps          0                 0
Ends under +45 ps               119               93                50
Channel to lane, mean wire      44.9 um           10.2 um           41.7 um
Lane to lane, worst             -3.0 ps           +33.1 ps          +43.5 ps
Box under the wide channel      77.8%             57.3%             --
Global-route wirelength         496,404 um        450,297 um        498,049 um
Congested gcell edges           38                0                 6
Tightest spot                   106%, channel     92%, west pins    93%, below the
                                mouth                               channel RAMs
==============================  ================  ================  ================

The read registers now stand in the channel beside their pins, so the bank
word reaches ``u_lanes.ce_word`` over 10 um on average instead of 45 um,
and the lanes' broadcast starts nearer the lanes. The channel's gcells are
fuller (55 to 60% of M2 to M4 against 43 to 47%), but its fullest gcell fell
from 93.2% to 88.9%, and the global route found no congested edge anywhere
(``r30_wide_pin_edges.txt``, ``r30_wide_placed_groups.txt``, both
generated). The worst ends are back in ``u_apply``'s accumulator and
``u_ldl``'s reciprocal, the units that are the worst in release 1.2 too.

The floorplan check now holds the box under the channel's mouth to 60%
(``density_channel_mouth``) and no longer looks for a reserve in the wide
channel. The route stage of the full layout (run 31) was the test: it
routed with no congested edge and no router violation.
