# Tree builder bounds and hold repair options for laypnr at the tree stage, sourced by flow/cts.tcl

# Skew on purpose is barred (-max_skew 0), so the repairs after the tree keep
# it as built. A small positive bound does not serve: laypnr keeps about
# 47 ps of it back for routing (CTS-0911), and given 20 ps it found no tree
# within the limit and built one with 62 ps of skew and 60 ps more latency.
# The leaves aim at 55 ps of slew at the slow corner, about 42 ps at the
# typical one, under the 60 ps that sign-off allows there. Against 45 ps the
# tree's own skew fell from 39 to 31 ps on the release 1.0 placement.
set tree_bounds {-max_skew 0 -max_slew 55}

# laypnr's hold repair also pads every end that meets hold narrowly, against
# coupling and variation (RSZ-9495). At the tree stage of release 1.0 that
# was 2,184 of 4,800 buffers on paths that met hold without them.
# -hold_missed_only keeps the repair to the ends that miss.
set cts_hold_options {-hold_missed_only}
