Trial functional change
=======================

This is the functional change that we use to try the metal-only ECO flow on
the spare cells of release 1.2. It is not part of any release. The released
RTL, model, cases and testbench stay as they are, and make applies the two
patches here to a copy under ``build/eco_trial/source``.

The change
----------

The IDFT (``u_idft``) rounds each output part of the 36-bit accumulator to
Q1.15. Release 1.1 rounds half up and clips to -32768 and +32767. The trial
rounds ties to even and clips to -32767 and +32767, so that the most negative
code never leaves the block and a sample can be negated without overflow.

The accumulator already holds the sum plus half an LSB, so the sum is a tie
exactly when the low 15 bits of the finished accumulator are zero. The result
was rounded up at a tie, so an odd result only has to lose its LSB. Only
bit 0 of every output part changes, and in the cases a sample of -32768
becomes -32767 (0x8000 becomes 0x8001).

A metal-only fix can neither resize cells nor add them, so its new logic
must start at registers. A first version registered the 15-bit zero test
from the accumulator's adder output, and its layout missed setup by 300 ps
on spare gates with 25 to 50 um wires. Now bit 14 of the finished sum is
registered a cycle early: the last term of a part is either its only term,
which also gets the rounding constant, or a product with S, whose low 15 bits
are zero, so bit 14 is known from the product or the partial sum. The
rounding stage tests only bits 13:0 of the registered accumulator.

========================================  =======  =======================================
Register (synthesized name)               State    Clock
========================================  =======  =======================================
``\u_idft.single_product$_DFF_P_``        new      ``u_idft.u_pipe_gate``, as ``acc``
``\u_idft.tie_high$_DFF_P_``              new      ``u_idft.u_pipe_gate``, as ``acc``
``\u_idft.out_data[B]$_DFFE_PP_`` for     changed  ``u_idft.u_pipe_gate``
B = 0, 16, 32, ... 112 (bit 0 of the
eight output parts)
========================================  =======  =======================================

The new registers have no reset, like the accumulator and the rest of the
multiplier pipeline.

Running it
----------

==========================  ===============================================================
Command                     What it does
==========================  ===============================================================
``make eco-trial-source``   Copies ``rtl/``, ``model/`` and ``tests/cases/`` to
                            ``build/eco_trial/source``, applies both patches and writes a
                            ``design.json`` that names the copied RTL, cases and model
``make eco-trial-cases``    Writes the copy's cases with the trial model
``make eco-trial-synth``    Synthesizes the trial RTL with the project's own rule into
                            ``build/eco_trial/synth/lomnica_pucch.v``
``make eco-trial-bench``    Runs the twelve runs of the testbench on the trial RTL and
                            cases, and fails unless every one ends in BENCH PASS
``make eco-trial-ties``     Runs the IDFT's unit testbench on the trial RTL with vectors
                            full of rounding ties
``make eco-metal``          Makes the change on the spares of the released layout, checks
                            the patched netlist against the trial's and reports timing
``make eco-trial-signoff``  Runs the trial's sign-off configuration in the view below
==========================  ===============================================================

The testbench opens ``tests/cases`` below the folder that the sign-off command
runs from. ``eco-trial-bench`` therefore runs it in ``build/eco_trial/view``,
where ``tests`` is the copy's and every other entry links to the checkout.

Every released bench run that holds a clipped negative sample (workload,
both random runs, framing, settings and corners) fails on the trial RTL, and
the released RTL fails the same runs on the trial cases, for example::

    PRB seq 202 beat 2: data 0000000000000000000000008001014f user 04194 last 0,
    expected 0000000000000000000000008000014f 04194 0

No set of the bench holds a tie whose result is odd, so the tie rule is
checked on the IDFT alone. ``make eco-trial-ties`` writes 200 symbols of
coarse inputs with the trial model (``tie_cases.py``), 1,716 of whose output
parts are odd ties and 1,627 negative clips, and runs the IDFT's unit
testbench on them. The trial RTL is bit-exact on all 400 symbols of its two
passes, and the released RTL fails them.
