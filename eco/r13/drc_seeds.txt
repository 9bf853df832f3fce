# Seeds of the DRC runs on the release 1.3 layout, beside the whole sign-off run
# With the whole run they draw all 36 windows that the change's wires
# touch. Each is the only one of them that reaches one window
# (runs/r20_release_1_3.rst):
# 6 (19,3), 8 (17,2), 17 (19,2), 68 (19,1), 74 (0,11), 93 (1,12),
# 241 (1,11), 283 (18,3), 525 (18,2)
6
8
17
68
74
93
241
283
525
