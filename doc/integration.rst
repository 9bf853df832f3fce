lomnica-pucch integration notes
===============================

These notes are for the SoC team that places four ``lomnica_pucch`` macros,
one per carrier. Ports, streams and registers are specified in the interface
document, and the numbers below are the frozen outline's.

Outline
-------

The macro is an L. Its bounding box is 259.20 x 172.80 um (3:2), and the
northeast corner, 103.68 x 86.40 um (40% of the width by half the height), is
cut out for the uplink channel estimator's macro.

==============  ================================================================
Item            Value
==============  ================================================================
Die polygon     (0, 0), (259.20, 0), (259.20, 86.40), (155.52, 86.40), (155.52, 172.80), (0, 172.80)
Die area        35,831.8 um2 (44,789.8 um2 of bounding box)
Core            The die less 1.08 um on every edge, notch edges included
Routing         Signals on M2 to M7, supply on M8 and M9, supply pins on M9
==============  ================================================================

The LEF abstract carries the L as an OVERLAP polygon and blocks M1 to M8
only inside the L, so the channel estimator can sit in the notch. The kit's
technology LEF has no OVERLAP layer, so a top that needs the L for placement
must declare one. A placer or checker that compares bounding boxes will see
the estimator overlap this macro, and that overlap is expected. The Liberty
``area`` is the standard-cell and RAM area, not the footprint of the L.

Pins
----

==================================  ============================================================
Pins                                Edge
==================================  ============================================================
``ce_*``                            The notch's west-facing edge (x = 155.52 um), on M4, set back
                                    0.096 um from the edge
``out_*``                           South edge, under the notch
``core_clk``                        West edge, at mid-height
``re_*``, ``ring_*``, test, resets   West edge
Supply                              M9 straps over the whole L
==================================  ============================================================

The channel-estimate pins face the estimator across the notch, so the 291
channel wires stay short, as the 360 ps budget assumes. The RE stream has
450 ps outside the block because it crosses the die from the fronthaul
block.

Clocks and timing
-----------------

Both clocks enter as ports and have their own trees inside the macro. The
Liberty views give each port's timing against ``core_clk`` or ``ring_clk``
and are written one corner at a time from the functional constraints without
the driving-cell lines. The budgets the macro was closed to are:

==============================  ===========================  ==========
Ports                           Outside delay, in and out    Clock
==============================  ===========================  ==========
``re_*``                        450 ps                       core_clk
``ce_*``                        360 ps                       core_clk
``out_*``                       410 ps                       core_clk
``ring_*``                      4 ns                         ring_clk
==============================  ===========================  ==========

Port delays count from the mean clock arrival at the macro's registers. The
project's own constraints find that arrival with a procedure of the sign-off
installation. The hand-off copies (``func.sdc`` and ``shift.sdc``) name the
register whose clock pin is nearest that mean at all three corners, and give
it as ``-reference_pin`` of every port delay, so they read in a plain
OpenSTA or OpenROAD session with the kit's Liberty, the netlist and the
SPEF. On the layout of release 1.2 the mean ``core_clk`` arrival is
259.0 ps at SS and 161.8 ps at FF.

The kit's Liberty gives the clock gate (``ICGx*``) its clock arcs only under
``when`` conditions, and OpenSTA passes no rising edge through a gate whose
SE pin is held at 1. In shift mode ``test_mode`` holds SE at 1, so a session
with the stock Liberty leaves the registers behind the gates without a clock
and reports fewer paths than sign-off, which times them. Functional mode is
not affected.

Ring, resets and test
---------------------

The four instances form one ring: ``ring_o_*`` of instance n drives
``ring_i_*`` of instance n+1, and the ring controller closes the loop. Tie
``ring_node_id`` of each instance to its own address, 0 to 3. From release
1.3 a write with header bit 27 set is a broadcast, taken by all four
instances, so bit 27 must be clear on every write meant for one node. A
controller built for release 1.2 that puts other values in the reserved
header bits must be changed before it drives a release 1.3 ring. Each stop adds
at least one ``ring_clk`` cycle and holds a frame while the next stop's
``ring_i_ready`` is low.

Each reset has its own synchronizer, so a carrier can be reset alone. Hold
``core_rst_n`` low for 16 ``core_clk`` cycles and ``ring_rst_n`` for 4
``ring_clk`` cycles. After scan, apply both resets before functional use.

Scan has eight chains, seven on ``core_clk`` and one on ``ring_clk``, with
``scan_in[i]`` to ``scan_out[i]``. The kit's scan flops have only an
inverted output, so a chain inverts its data an odd or even number of times
depending on its length, and the pattern generator must take that from the
delivered chain list.

Power
-----

The static drop budget is 3% of the supply per rail at the workload's power.
A top's own grid adds its drop to the macro's, so the two levels share the
3%. The RAM power figures used for the grid (2 mW per 256x128 and 1.2 mW per
256x64) are estimates, because the RAMs are abstract views.

Spare cells
-----------

The base layers hold 1,248 spare cells in 52 islands of 24, so that a late
functional fix can be made by changing metal and vias only. Each island has
20 logic gates (inverters, buffers, 2-input NAND and NOR, AOI and OAI,
XOR2 and XNOR2, a hold-delay cell), one scan flop and its tie cells, and
every logic cell of the macro lies within 25 um of an island's centre. The
specification gives the mix, the grid and the size of fix that the islands
can carry. The spares are named ``spare_NN_CELL_VT_K`` (``NN`` is the
island), their inputs are tied to the island's ``spare_NN_tielo`` net and
their outputs are open. The spare flops are clocked by ``core_clk`` and
tied off the scan chains. ``make spare-report`` lists the islands of a
layout and fails where one is incomplete, in a RAM halo, or out of reach of
some logic cell.

Metal-only changes
------------------

A fix that must keep the base layers is made as a patch on the released
recovered layout. The RTL and any model or test change go in as patches
under ``eco/`` that make applies to a copy. The released RTL stays as it
is, so make rebuilds the base. The trial change in ``eco/trial/`` is the
worked example, and ``make eco-metal`` runs all of it:

1. Put the RTL change into ``eco/trial/rtl.patch`` and the model change
   into ``eco/trial/model.patch``. ``make eco-trial-source eco-trial-cases``
   builds the patched copy and its test cases, and ``make eco-trial-bench``
   runs the testbench on it.
2. ``make eco-trial-synth`` synthesizes the copy with the release's own
   settings.
3. ``make eco-patch`` compares the released netlist with the new one,
   lists the changed and new registers, takes the new logic of their input
   cones, cut where it meets nets that the layout already has, and maps it
   onto the spare functions. Only the mapping is proved at this step.
4. The assignment puts each gate on the nearest free spare of its function
   and each new register on the nearest spare flop, with its clock moved
   to a leaf net of the clock gate that its neighbours use. If a function
   runs short near the patch, it is barred and the patch is mapped again,
   up to six rounds. A gate more than 75 um from the centre of its pins
   stops the flow (``build/eco_trial/layout/logs/assign.log``).
5. The layout step rewires the spares and the changed registers on
   ``build/eco/recovered.odb``, removes the wires of the touched nets only,
   routes them again and writes ``build/eco_trial/layout/eco.{odb,def,v}``
   with a timing report on the router's extraction. The GDS is streamed as
   for the release.
6. The patched netlist is simulated again against the changed netlist,
   with the spares in it, and the equivalence checker is run on it against
   the changed RTL (``make equiv-eco``), since the patch search matches
   nets by simulation alone. On the trial that proof did not decide, and
   the proof rests on step 7 with ``make equiv`` of the changed netlist.
7. ``make eco-trial-signoff`` runs ``signoff/lomnica_pucch_eco_trial.toml``
   in a view of the project whose test cases are the changed copy's. Its
   frozen check holds cells, places, fill, pins and outline to the released
   layout, and its ``equiv`` check proves the patched netlist against the
   changed synthesized one.

To use the flow for a real fix, replace the trial's patches, keep the
trial's sign-off configuration as a model for the fix's own, and give the
run its own output folder. A flop taken by a fix is not on a scan chain.

Hand-off views
--------------

``make views`` writes every view into ``build/views`` from the recovered
layout (``build/eco/recovered.def`` and its netlist). Each view is rewritten
when the layout's content changes, and ``make signoff`` rebuilds the layout
and the views from the committed files.

==================================  =================================================  ==============================
View                                Written from                                       By
==================================  =================================================  ==============================
``lomnica_pucch.gds``               The recovered layout's GDS, merged with the kit's  The recovery ECO (copy)
                                    cell layouts; the RAMs are empty
``lomnica_pucch.lef``               An abstract of the DEF, cut to the L, with the     ``flow/views.tcl``,
                                    inside closed on M1 to M8                          ``flow/lef_outline.py``
``lomnica_pucch.v``                 The recovered netlist, scan included               Copy
``lomnica_pucch_all_corners.spef``  One extraction of the DEF with the kit's rules     ``flow/views.tcl`` in OpenROAD
                                    and via resistances
``lomnica_pucch_SS.lib``,           A timing model of each corner in a session of      ``flow/views.tcl``
``_TT.lib``, ``_FF.lib``            its own, from the SPEF and ``model.sdc``
``func.sdc``, ``shift.sdc``         ``constraints/`` with the reference pins written   ``flow/reference_pins.tcl``,
                                    out                                                ``flow/handoff_sdc.py``
``model.sdc``                       ``func.sdc`` without ``set_driving_cell``          ``flow/views.mk``
``model/``                          The bit-exact model                                Copy
==================================  =================================================  ==============================

The kit has one set of extraction rules, so one SPEF serves the slow, typical
and fast corners alike. Sign-off extracts the layout the same way.

``make handoff-timing`` loads the netlist, the SPEF and each hand-off SDC in
OpenSTA with only the kit's Liberty, one mode and corner a session, and sets
the worst setup and hold slack beside the recovered layout's sign-off
figures (``build/views/timing/comparison.txt``).
