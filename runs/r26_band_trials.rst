Run 26: the band of the channel mouths
======================================

In the rectangle the channel RAMs' two channels open south and the reorder
pair's channel opens north into the same band, 26.2 um high, between the
channel RAMs (bottom at 69.3 um) and the reorder RAMs (top at 43.1 um).
The IDFT fills it too. On run 25's placement the band (x 131.5 to
231.7 um) holds 64.1% of its rows, and 65.0% on the final layout, against
the plan's 60% per region. The floorplan check judged only the whole
southeast (49.2%), so it passed. Run 26 tried three floorplans, each taken
to placement on commit 07ae177's flow with the floorplan stage changed:

========================================  ============  ===============  ============  ==============
Floorplan                                 Band density  Placed setup SS  HPWL (um)     Reorder region
========================================  ============  ===============  ============  ==============
Reorder pair in the southeast corner      64.1%         +9.3 ps          342,350       35.3%
(run 25, taken)
Partial blockage of 55% over the band,    4.1%          -95.5 ps         401,498       59.0%
cut around the tap columns
Reorder pair under the west channel pair  59.5%         -195.9 ps        382,087       26.5%
Partial blockage of 95% over the band     4.1%          -1,011.4 ps      540,725       62.0%
========================================  ============  ===============  ============  ==============

The first blockage over the whole band stopped the placement check, since
taps stand under it (DPL-0033, 258 fixed cells), so the caps were cut into
pieces between the tap columns. With a cap of 55% the placer kept the band
almost empty and pushed the IDFT into the lower middle. The same happened
at 95%, and the placement fell apart. A partial blockage here does not act
as a density limit. Moving the reorder pair under the west channel pair
freed the southeast corner, and the band came to 59.5%, but the lanes
split between that corner and the middle, and the worst end became a lane
path (``u_lanes.g_lane[0].u_lane.b_im[9]`` to ``ri_high[13]``).

None of the three is worth its timing, so the first floorplan stands, and
its rebuild gave back run 25's layout byte for byte (6_final 256a9108). The
band stays over 60% and is listed as a known weakness. The floorplan check
prints its density as a note on every run (``density_band``), and the
check's judged regions are the five that the plan draws. The route over the
band has no violation, and the global router's tightest spot is not there
but in the ``ce_ingest`` strip (104%).

The check was seen to fail on the band before it became a note: with the
band as a judged region, run 25's placement failed with ``FAIL
density_channel_mouths 64.1% of 2459 um2 of rows``.
