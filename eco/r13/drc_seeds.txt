# Seeds of the DRC runs on the release 1.3 layout, beside the whole sign-off run
# Each was kept because its draw reaches a window over the change that the
# whole run and the seeds above it do not; the record of the runs that chose
# them is in runs/r20_release_1_3.rst.
1
6
8
15
17
34
68
74
93
