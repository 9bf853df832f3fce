# Seeds of the DRC runs on the release 1.3 layout, beside the whole sign-off run
# With the whole run they draw 35 of the 36 windows that the change's wires
# touch; window 18,2 was reached by none of the 383 seeds read (1 to 429),
# and the flow's deck on clips stands in for it (make drc-window-check).
# The smallest set of the kept seeds that covers the 35, each with the
# window that only it reaches (runs/r20_release_1_3.rst):
# 6 (19,3), 8 (17,2), 17 (19,2), 68 (19,1), 74 (0,11), 93 (1,12),
# 241 (1,11), 283 (18,3)
6
8
17
68
74
93
241
283
