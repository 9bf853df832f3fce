Run 3: one router violation between the channel RAMs
====================================================

The first run through routing at ``ISSUE_CYCLES`` 96 (commit 341391d) closed
timing in the flow's own figures (setup +20.3 ps, hold +4.5 ps after the
ECO) but left one violation that eight rounds of the router could not clear:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_ce_ram1.u_macro inst:u_ce_ram2.u_macro
     bbox = (100.9120, 87.6960) - (100.9440, 171.6960) on Layer M4

The two channel-RAM pairs stood back to back with their edges 32 nm apart,
and the macros' own M4 shapes along those edges are closer than the M4
spacing rule allows. No wire can mend that. The floorplan now leaves one
halo (1.08 um) between the pairs. With that change (commit c9d0007) routing
finished with no violation, and the ECO with none.
