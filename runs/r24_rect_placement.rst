Run 24: placement trial of the rectangular derivative
=====================================================

Run 24 judged the derivative's plan at placement, before any tree or
routing. Release 1.3's RTL was synthesized at 904.22 ps with the base's
settings (49,699 cells) and the netlist was placed twice with the
derivative's settings (``make rect-trial``): once in the 3:2 rectangle
(``OUTLINE=rect``) and once in the L. Scan flops, clock gates, OCV and
uncertainty were in place, with ideal clocks. The aim was placed setup at
SS within about 5% of the period (-45 ps).

==============================  ================  ================
Figure, placed, SS              Rectangle         L
==============================  ================  ================
Worst setup slack               +9.3 ps           -14.0 ps
HPWL after legalization         342,350 um        352,090 um
Utilization of the core         54.5%             54.6%
Spare islands (cells)           50 (1,200)        51 (1,224)
Farthest cell from an island    24.0 um           23.5 um
==============================  ================  ================

Both outlines meet the aim. The rectangle's worst ends lie inside the IDFT
and the apply unit, the L's in ``re_ingest``, at the end of a buffered
enable that reaches 61 um. ``make placed-groups`` timed both placements by
unit group (``r24_placed_groups.txt``, generated):

===================  ==============  ==============  ==============  ==============
Group                Rectangle       L               Rectangle       L
                     worst (ps)      worst (ps)      mean wire (um)  mean wire (um)
===================  ==============  ==============  ==============  ==============
RAM to lane          +539.1          +528.7          39.7            43.4
Channel to lane      +552.5          +571.4          47.8            42.0
RE to lane           +539.1          +528.7          31.7            44.8
Lane to lane         +23.0           +45.6           53.0            58.5
===================  ==============  ==============  ==============  ==============

The paths between the RAMs and the lanes keep over 500 ps in both
outlines, so the L's known risk does not bind either of them. The lanes'
own broadcast operands are the group that the rectangle makes worse, since
they now cross the 88 um between the RE pair and the channel RAMs.

The floorplan check on the rectangle's placement passed every item, but a
band under the channel RAMs that it did not judge measured 64.1%. That led
to run 26.
