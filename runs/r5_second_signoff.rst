Run 5: the second whole sign-off run
====================================

The second whole run (commit 5a459eb, with the fixes of run 4) passed 27
checks and failed one:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  crossings    6 of 7 items passed
         fail other/core_rst_n: ring_rst_n: matches no crossing that an
         earlier entry has not taken

Every netlist check that run 4 could not run passed: equivalence, the RTL
check, structure, gate-level simulation from random starts, power and the
drop. The failure was in the configuration. In shift mode test mode bypasses
both reset synchronizers and the shift constraints time both reset pins as
inputs of their own clocks, so neither pin crosses a clock there, and the
entry that listed them for shift matched nothing. The entry is gone, and the
functional-mode reset entry stays.

=====================  ===========  ===========
Figure                 Run 4        Run 5
=====================  ===========  ===========
Setup, func SS         +27.7 ps     +47.1 ps
Hold, func SS          +19.7 ps     +21.4 ps
Hold, func FF          +4.5 ps      +13.4 ps
Hold, shift SS         -41.0 ps     +21.4 ps
Placed cells           60,868       62,071
Static drop            not run      1.22% (8.5 mV)
Power (workload, TT)   not run      54.4 mW
=====================  ===========  ===========

The port buffers (804) and their wires account for the extra cells. Mutants
left two survivors, both reset values that no port can see (a result-valid
pulse of the apply datapath on the first cycle after a core reset, while the
stage is always idle, and the lanes' RE read address, which reaches the RAMs
only while they are idle). They are listed as known weaknesses in the
README.
