# Seeds of the DRC runs on the release 1.3 layout, beside the whole sign-off run
# With the whole run they draw all 30 windows that the change's wires
# touch on the layout of run 37. Each is the only one of them that reaches
# a window (runs/r37_pivot_clamp.rst):
# 6 (1,14) (19,3), 8 (0,14) (17,2) (19,1), 17 (19,2), 283 (3,14) (18,3),
# 525 (15,0) (18,2) (20,0)
6
8
17
283
525
