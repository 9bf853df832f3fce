Run 41: nearly dependent users over millions of REs in the model
================================================================

``make model-sweep`` of commit 0a63af1 ran in the working build on twelve
processes from 23:45 to 23:49 on 2026-12-27 (3 min 56 s, 43 min of CPU).
It draws the model check's constructions of nearly dependent users with no
loading, the same estimates at both DMRS symbols, and the RE on data symbol
2, for far more REs than the model check: 2 million of a pair with the
model check's positions, ratios and extra parts, 2 million of a pair with a
real ratio drawn log-uniform from 2 to 4096 (extra part up to 4 LSB), 2
million of three users on one direction (ratios powers of two from 2 to
1024), and half a million each of four users on one direction and of two
pairs. Channels are 0.2 rms per part, every user sends QPSK of 0.35 per
part, and the received vector carries noise of 0.003 rms per part. The REs
are drawn in chunks of 5,000, each with its own seed, so the figures do not
depend on the number of processes; a first run of the same script before
the commit gave the same lines.

The float MMSE is ``model/reference.py``'s pseudo-inverse with no loading,
on the Q1.15 estimates; "on Q2.14" is the same on the interpolated channel
``h`` that the design works on. Figures are the largest part (I or Q) of a
user outside the dependent users, in LSB of Q3.13. A received vector with a
clipped part is left out of the comparison, since the estimates no longer
explain it, but its ``L`` is judged. The first three lines are REs of these
constructions found beyond the samples, on the same model.

Output
------

::

  directed: pair of users 2 and 3 at ratio 128, L in range
    user 0: design (2813, 2859), float (2889, 2426), on Q2.14 (2816, 2851): 432.6 LSB from float, which moves by 424.9
    user 1: design (-2864, 2874), float (-2778, 2934), on Q2.14 (-2878, 2863): 85.8 LSB from float, which moves by 99.8
  directed: pair of users 0 and 1 at a ratio of about 1776, L in range
    user 2: design (2842, 2874), float (2877, 2877), on Q2.14 (2859, 2852): 34.9 LSB from float, which moves by 25.1
    user 3: design (2852, -2959), float (2941, -3472), on Q2.14 (2847, -3002): 512.6 LSB from float, which moves by 469.7
  directed: users 1, 2 and 0 on one direction at ratios 1, 64 and 1024, L in range
    user 3: design (-2951, -2883), float (-3398, -2911), on Q2.14 (-2969, -2794): 446.8 LSB from float, which moves by 428.7
  pairs: pair at every ordered position, ratio and extra part as model-check's, 2000000 REs, seed 41
    L saturated in 0 REs; 2 REs with a clipped received part, left out below
    users outside: worst part 457.8 LSB from float (chunk 22, RE 3205, users [2])
    REs over 400 LSB: 2 (1.0 per million), 2 parts
    float moved by rounding the channel to Q2.14: up to 452.6 LSB, over 400 in 4 REs
    from the sent symbols in any RE: design up to 359.8 LSB, float up to 508.6
    in the REs over 400: design up to 81.8 LSB from sent, float at least 505.3
    L saturated in 0 REs; 0 REs with a clipped received part, left out below
    users outside: worst part 497.4 LSB from float (chunk 4, RE 4546, users [3])
    REs over 400 LSB: 3 (1.5 per million), 3 parts
    float moved by rounding the channel to Q2.14: up to 554.7 LSB, over 400 in 12 REs
    from the sent symbols in any RE: design up to 461.8 LSB, float up to 535.6
    in the REs over 400: design up to 82.2 LSB from sent, float at least 345.7
  three: three users on one direction, ratios powers of two 2 to 1024, 2000000 REs, seed 41
    L saturated in 0 REs; 13 REs with a clipped received part, left out below
    users outside: worst part 423.6 LSB from float (chunk 342, RE 3980, users [0])
    REs over 400 LSB: 1 (0.5 per million), 1 parts
    float moved by rounding the channel to Q2.14: up to 466.5 LSB, over 400 in 2 REs
    from the sent symbols in any RE: design up to 385.8 LSB, float up to 488.8
    in the REs over 400: design up to 55.2 LSB from sent, float at least 478.8
  four: four users on one direction, ratios powers of two 2 to 1024, 500000 REs, seed 41
    L saturated in 0 REs; 5 REs with a clipped received part, left out below
  two-pairs: two pairs, ratios powers of two 2 to 1024, 500000 REs, seed 41
    L saturated in 0 REs; 0 REs with a clipped received part, left out below

What it shows
-------------

* No entry of ``L`` saturated in 7 million REs.
* The users outside came within 400 LSB of the float MMSE in all but 2, 3
  and 1 REs of the three 2-million samples (1.0, 1.5 and 0.5 per million),
  and within 457.8, 497.4 and 423.6 LSB. The directed REs lie 432.6, 512.6
  and 446.8 LSB off. These are samples, not bounds.
* In every RE over 400 LSB the design lay within 82.2 LSB of the sent
  symbols and the float MMSE 345.7 LSB or more from them: the float MMSE
  with no loading is the worse estimate there. Rounding only the channel
  to Q2.14 moves it by up to 452.6, 554.7 and 466.5 LSB.
* The float MMSE with no loading is near the limit of double precision in
  such REs: the second directed RE's Gram matrix has a condition number of
  4.5e14, and a direct solve (``numpy.linalg.solve``) in place of the
  pseudo-inverse gives user 3 (2945, -3497), 538 LSB from the design
  rather than 512.6. That figure was read by hand, not by the script.
* The 400 LSB of ``model-check`` (whose own 1,602 REs stay within 267.1
  LSB) and of ``make test-dependent`` is their tolerance, not a bound of
  the design.

Seen to fail
------------

The same script on 20,000 REs of each construction with the model's pivot
clamp at 2^-14 (``pucch_model.PIVOT_CLAMP_K = 14`` set before the script's
``main`` on four processes, after the run above) saturates ``L`` in every
construction and exits with 1::

  directed: pair of users 2 and 3 at ratio 128, L in range
    user 0: design (2813, 2859), float (2889, 2426), on Q2.14 (2816, 2851): 432.6 LSB from float, which moves by 424.9
    user 1: design (-2864, 2875), float (-2778, 2934), on Q2.14 (-2878, 2863): 85.8 LSB from float, which moves by 99.8
  directed: pair of users 0 and 1 at a ratio of about 1776, L in range
    user 2: design (2842, 2874), float (2877, 2877), on Q2.14 (2859, 2852): 34.9 LSB from float, which moves by 25.1
    user 3: design (2852, -2959), float (2941, -3472), on Q2.14 (2847, -3002): 512.6 LSB from float, which moves by 469.7
  directed: users 1, 2 and 0 on one direction at ratios 1, 64 and 1024, L in range
    user 3: design (-2950, -2882), float (-3398, -2911), on Q2.14 (-2969, -2794): 447.8 LSB from float, which moves by 428.7
  pairs: pair at every ordered position, ratio and extra part as model-check's, 20000 REs, seed 41
    L saturated in 31 REs (first: l saturates at 24 bits: -136586103); 0 REs with a clipped received part, left out below
    users outside: worst part 35753.6 LSB from float (chunk 2, RE 3357, users [3])
    REs over 400 LSB: 658 (32951.1 per million), 1063 parts
    float moved by rounding the channel to Q2.14: up to 399.4 LSB, over 400 in 0 REs
    from the sent symbols in any RE: design up to 35635.2 LSB, float up to 505.3
    in the REs over 400: design up to 35635.2 LSB from sent, float at least 4.4
  real-pairs: pair at every ordered position, real ratio 2 to 4096, extra 4 LSB, 20000 REs, seed 41
    L saturated in 7 REs (first: l saturates at 24 bits: 70202228); 0 REs with a clipped received part, left out below
    users outside: worst part 35744.0 LSB from float (chunk 2, RE 3319, users [2])
    REs over 400 LSB: 343 (17156.0 per million), 557 parts
    float moved by rounding the channel to Q2.14: up to 344.6 LSB, over 400 in 0 REs
    from the sent symbols in any RE: design up to 35635.2 LSB, float up to 371.8
    in the REs over 400: design up to 35635.2 LSB from sent, float at least 9.8
  three: three users on one direction, ratios powers of two 2 to 1024, 20000 REs, seed 41
    L saturated in 15 REs (first: l saturates at 24 bits: -9611867); 0 REs with a clipped received part, left out below
    users outside: worst part 35779.1 LSB from float (chunk 0, RE 937, users [3])
    REs over 400 LSB: 596 (29822.4 per million), 596 parts
    float moved by rounding the channel to Q2.14: up to 304.8 LSB, over 400 in 0 REs
    from the sent symbols in any RE: design up to 35635.2 LSB, float up to 324.5
    in the REs over 400: design up to 35635.2 LSB from sent, float at least 1.4
  four: four users on one direction, ratios powers of two 2 to 1024, 20000 REs, seed 41
    L saturated in 4 REs (first: l saturates at 24 bits: -11720787); 0 REs with a clipped received part, left out below
  two-pairs: two pairs, ratios powers of two 2 to 1024, 20000 REs, seed 41
    L saturated in 8 REs (first: l saturates at 24 bits: -27351448); 0 REs with a clipped received part, left out below
  exit 1

The model check's 200 REs of four users on one direction and of two pairs
pass with that clamp; these 20,000 of each do not.
