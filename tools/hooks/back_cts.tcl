# Tree builder bounds for laypnr's clock_tree_synthesis, sourced by flow/cts.tcl

# Skew on purpose is barred (-max_skew 0), so the repairs after the tree keep
# it as built. A small positive bound does not serve: laypnr keeps about
# 47 ps of it back for routing (CTS-0911), and given 20 ps it found no tree
# within the limit and built one with 62 ps of skew and 60 ps more latency.
# The leaves aim at 45 ps of slew at the slow corner, which leaves room under
# the 60 ps that sign-off allows at the typical one.
set tree_bounds {-max_skew 0 -max_slew 45}
