Run 29: placement trial of the wide-RAM derivative
==================================================

Run 29 judged the derivative's plan at placement, before the tree and
routing. The derivative's RTL (release 1.3's copy with the RAM change) was
synthesized at 904.22 ps with the base's settings (49,402 cells) and placed
in the L with ``RAM_SET=wide``, beside release 1.2's placement of the
frozen RTL (``make wide-trial``, commit 1e1361e). Scan flops, clock gates,
OCV and uncertainty were in place, with ideal clocks. The aim was placed
setup at SS within about 5% of the period (-45 ps), and channels at the
wide macros' pin edges no fuller than the L's.

==============================  ================  ================
Figure, placed, SS              Wide              Release 1.2
==============================  ================  ================
Worst setup slack               -27.5 ps          +30.2 ps
Total negative slack            -38.8 ps          0
Ends under +45 ps               119               50
Utilization of the core         54.4%             54.2%
Global-route wirelength         496,404 um        498,049 um
Congested gcell edges           38                6
==============================  ================  ================

The aim is met. The worst end is ``u_seq.re_behind`` at the end of a
carry chain that starts at ``u_seq.ce_head``, whose 43 loads are buffered
in three stages, and the next ends are in ``u_apply``'s accumulator. No
end under +45 ps starts at a RAM. ``make placed-groups`` timed both
placements by unit group (``r29_wide_placed_groups.txt``, generated):

===================  ==============  ==============  ==============  ==============
Group                Wide            Release 1.2     Wide            Release 1.2
                     worst (ps)      worst (ps)      mean wire (um)  mean wire (um)
===================  ==============  ==============  ==============  ==============
RAM to lane          +443.6          +529.6          41.0            42.5
Channel to lane      +443.6          +529.6          44.9            41.7
RE to lane           +550.3          +542.4          37.0            43.2
Lane to lane         -3.0            +43.5           61.5            64.3
===================  ==============  ==============  ==============  ==============

The read word of a wide bank leaves one 84 um edge, and its worst path
(``u_ce_ram0.rdata[255]`` to ``u_lanes.ce_word[255]``) spans only 2.7 um
but carries 150 um of wire, since the placer put the lane register next to
the read register and the wire goes through the bank multiplexer. It still
keeps +443.6 ps.

``make pin-edge-congestion`` routed both placements globally and summed
the gcells in a 10 um window outside each RAM's pin edge
(``r29_wide_pin_edges.txt``, generated). The wide banks' windows use 43
to 47% of M2 to M4 against 36 to 43% at the L's channel RAMs, and their
fullest gcell is at 93.2% against 87.7%. No gcell layer in any window is
over capacity. The tightest spot of the die, at 106% of what detailed
routing can fill, lies at the mouth of the wide channel, below
``u_ce_ram0`` (x 85.5 to 87.8 um, y 80.9 to 83.2 um). A review of the
placement found the cause. The channel reserve, which caps the channel's
cells at 60%, had kept the placer out of the wide channel almost entirely,
so its 512 read registers and their hold buffers stood below its mouth,
where the box from 15 um west to 15 um east of the channel and 17 um deep
was 77.8% full. That led to run 30, without the reserve on the wide
channel.

The floorplan check passed every item on the placement, with the five RAMs
in their groups, orientation and places, 54.4% of the core filled and
every region under 60%. The window metric and the global router's
figures are placement estimates without the clock tree.
