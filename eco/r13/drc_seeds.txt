# Seeds of the DRC runs on the release 1.3 layout, beside the whole sign-off run
# With the whole run they draw 17 of the 22 windows that the change touches
# (seeds 1 to 11 were tried, run 18); the other five were never drawn.
1
6
8
