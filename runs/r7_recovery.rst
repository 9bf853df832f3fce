Run 7: leakage recovery on the closed database
==============================================

The recovery ECO (``make recover``) took the closed database of run 6 and
moved cells to a higher threshold by setup slack, in passes from 250 ps down
to 15 ps, first to RVT and then SLVT to LVT. After every pass both corners
were timed (setup at SS, hold at SS and FF), and a pass that took setup
below 15 ps, hold below 5 ps or added any miss or limit violation was taken
back, path by path. Cells on a clock network were left alone, because a
twin's pin capacitance moves clock arrivals and the ECO times only the
functional mode.

=========================  ==============  ==============
Figure                     Closed (run 6)  Recovered
=========================  ==============  ==============
RVT / LVT / SLVT           77.4 / 18.1 /   83.4 / 15.7 /
                           4.5%            0.9%
Setup, func SS             +47.1 ps        +22.2 ps
Setup, func FF             +232.1 ps       +227.5 ps
Hold, func SS              +21.4 ps        +21.3 ps
Hold, func FF              +13.4 ps        +13.4 ps
Leakage (TT, workload)     1.074 mW        1.055 mW
Power (TT, workload)       54.40 mW        54.30 mW
=========================  ==============  ==============

Shares are of 62,071 cells without fill, decap and taps. The whole sign-off
run of the recovered design, with its own configuration and the closed
database as its frozen start, ended in SIGNOFF PASS with 29 checks passed,
``frozen`` among them: 5,470 cells resized and none added, removed, moved or
rerouted. An excerpt is in ``signoff_recovered.txt``.

The leakage figure is at the typical corner, where the sign-off command
measures power, and it includes the RAMs, so the 6% of cells moved saves
only 1.8% of it. RVT was already above the specification's 30% before
recovery, because synthesis maps to RVT first and only the repair uses
faster cells. Recovery spent 25 ps of the setup margin that closure left.
