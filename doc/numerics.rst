lomnica-pucch arithmetic
========================

Every value below is an integer. A format Qm.n names the real value the
integer stands for (m integer bits including the sign, n fraction bits). Two
operations appear throughout.

* ``rnd(x, s)`` is round half up by ``s`` bits: ``(x + 2^(s-1)) >> s`` with an
  arithmetic shift, and ``x`` itself for ``s = 0``.
* ``satN(x)`` clamps ``x`` to ``[-2^(N-1), 2^(N-1) - 1]``.

Sums of products are exact until the one rounding that each step names. The
model in ``model/`` computes exactly these steps, and the RTL matches it bit
for bit, whatever order of adds it uses.

Inputs
------

Received sample ``y[a]`` and channel estimate ``e[m][u][a]`` for antenna
``a`` 0 to 7, DMRS index ``m`` and user ``u`` are complex Q1.15. The noise
variance ``nv`` is unsigned 32-bit Q4.28. The loading is
``lv = max(nv, CFG_NOISE_FLOOR)``. The active-user mask is ``mask``.

Interpolation
-------------

For data symbol ``d`` the channel is ``h[u][a] = sat16(rnd(w0 e[m0][u][a] +
w1 e[m1][u][a], 15))``, I and Q alike, in Q2.14. The weights are Q2.14
constants, linear in the OFDM symbol between or beyond the two nearest DMRS
symbols.

===  ======  =====  =====  ========  ========
d    symbol  m0     m1     w0        w1
===  ======  =====  =====  ========  ========
0    0       0      1      20480     -4096
1    2       0      1      12288     4096
2    3       0      1      8192      8192
3    4       0      1      4096      12288
4    6       1      2      10923     5461
5    7       1      2      5461      10923
6    9       2      3      12288     4096
7    10      2      3      8192      8192
8    11      2      3      4096      12288
9    13      2      3      -4096     20480
===  ======  =====  =====  ========  ========

The gain of any row is at most 1.5, so ``h`` never saturates.

Gram matrix and matched filter
------------------------------

For ``i >= j`` the lanes form ``G[i][j] = sum_a conj(h[i][a]) h[j][a]`` and
``z[u] = sum_a conj(h[u][a]) y[a]`` exactly, in 40-bit accumulators (Q12.28
and Q11.29). The diagonal entry of each active user starts from ``lv``, so
``G[u][u] = lv + sum_a |h[u][a]|^2``. The largest diagonal and the largest matched-filter component both stay
below 2^34, so neither accumulator ever overflows.

Normalization
-------------

``D`` is the largest ``G[u][u]`` over active users and ``Z`` the largest
``|Re z[u]|`` or ``|Im z[u]|`` over active users (0 where none is active).
``msb(x)`` is the position of the leading one.

* ``r = msb(D) - 21`` for ``D > 0``, else 0.
* ``q = msb(Z) - 21`` for ``Z > 0``, else 0.
* A shift by ``t`` is ``rnd(x, t)`` for ``t > 0`` and ``x << -t`` otherwise.

The normalized matrix ``Gn`` is 24-bit Q3.21: each part of ``G[i][j]`` with
``i >= j`` shifted by ``r`` and passed through ``sat24``. An active diagonal
is then raised to at least 1. For an inactive user ``u``, ``Gn[u][u] = 2^21``
and every off-diagonal entry in its row or column is 0. The normalized
matched filter ``zn`` is each part of ``z`` shifted by ``q`` through
``sat24``, and 0 for inactive users. The output exponent is
``s = q - r - 9``.

LDL^H factorization
-------------------

``Gn = L D L^H`` with ``L`` unit lower triangular, computed column by column,
``j`` = 0 to 3:

* ``A[i][j] = sat24(rnd(Gn[i][j] << 14 - sum_{k<j} A[i][k] conj(L[j][k]), 14))``
  for ``i >= j``. ``A`` is Q3.21, and for ``i = j`` only the real part is
  kept.
* ``d[j] = max(A[j][j], 2^(21-K))`` with the pivot clamp ``K = 10``.
* ``L[i][j] = sat24(rnd(A[i][j] y[j], 9 + p[j]))`` for ``i > j``, in Q10.14.

Each product ``A conj(L)`` has 35 fraction bits, so the subtraction lines up
``Gn << 14`` with it. The clamp keeps every pivot at or above 2^-10 of the
normalized scale. In exact arithmetic ``|A[i][j]|^2 <= A[i][i] d[j]``, so
``|L| < 2^5.5``. Rounding leaves an error in ``A``: where two users are nearly
dependent, the pivot that the pair leaves is of the size of that error, and
the ``A[i][j]`` beside it exceed the bound. The clamp lies above that error
in the cases that ``model-check`` and ``model-sweep`` draw: a pair at any two
positions, one user 2 to 4096 times the other, no loading, channels of 0.2
rms per part, and a received vector that the estimates explain up to noise of
0.003 rms per part. No entry of ``L`` saturated in 2 million REs of the pair
with the model check's ratios, 2 million with real ratios, 2 million with
three users on one direction (ratios 2 to 1024), and half a million each with
four users on one direction and with two pairs (run 41). These are figures
seen over those REs, not bounds. The users outside the pair, or outside the
three, came within 400 LSB (Q3.13) of the float MMSE's estimate in all but
0.5 to 1.5 REs per million, and within 498 LSB over the samples. Three REs of
the same constructions found beyond them lie 433, 447 and 513 LSB off (538
with a direct solve in place of the pseudo-inverse, since the float Gram
matrix is then near the limit of double precision). There the float MMSE with
no loading is itself the worse estimate: rounding only the channel to Q2.14
moves it by up to 555 LSB over the same samples, and in every RE over 400 LSB
the design lay within 83 LSB of the sent symbols and the float MMSE over 345
LSB from them. The model check and the RTL test at the ports judge these
users to 400 LSB on their own REs: that is their tolerance, not a bound of
the design. With more signal that the estimates do not explain, the float
MMSE with no loading amplifies it along the pair's nearly null direction, and
is no reference for the users outside the pair.

Reciprocal
----------

The reciprocal of an integer ``d`` in ``[2^7, 2^23)``, which holds every
pivot, is a mantissa ``y`` in Q1.23 and the leading-one position ``p``.

1. ``p = msb(d)`` and ``dn = d << (22 - p)``, so ``dn`` lies in
   ``[2^22, 2^23)``.
2. ``y0 = SEED[(dn >> 14) & 255]``, where
   ``SEED[i] = floor(2^24 / (513 + 2 i) + 1/2)`` (16 bits, Q1.15, 32704 down
   to 16400).
3. ``t = 2^23 - rnd(dn y0, 15)``.
4. ``y = rnd(y0 t, 14)``.

The real reciprocal is ``y 2^-23 2^(21-p)``, with ``p`` from 7 to 22.

Apply
-----

``w``, ``v`` and ``x`` are complex, 40-bit Q19.21, and every step saturates
with ``sat40``.

* Forward: ``w[i] = rnd(zn[i] << 14 - sum_{k<i} L[i][k] w[k], 14)``.
* Scale: ``v[i] = rnd(w[i] y[i], 2 + p[i])``.
* Back, ``i`` = 3 down to 0:
  ``x[i] = rnd(v[i] << 14 - sum_{k>i} conj(L[k][i]) x[k], 14)``.
* Output: ``o[u] = sat16(x[u] shifted by -s)`` in Q3.13, that is ``x << s``
  for ``s >= 0`` and ``rnd(x, -s)`` for ``s < 0``, and 0 for an inactive
  user.

``o`` is the MMSE estimate ``(H^H H + lv I)^-1 H^H y`` of each user's
frequency-domain symbol.

De-precoding
------------

For each user and data symbol the 12 values ``o[k]`` (Q3.13) are
transformed by the 12-point IDFT ``x[t] = 12^-1/2 sum_k o[k] e^(j 2 pi k t / 12)``,
computed in the 3 x 4 prime-factor form.

1. ``T[k1][m2] = sum_{k2=0..3} j^(k2 m2) o[(4 k1 + 3 k2) mod 12]``, exactly,
   for ``k1`` 0 to 2 and ``m2`` 0 to 3.
2. ``x[(4 m1 + 9 m2) mod 12] = sat16(rnd(sum_{k1} T[k1][m2] C[(k1 m1) mod 3], 15))``
   for ``m1`` 0 to 2, in Q1.15.

``C`` approximates ``e^(j 2 pi n / 3) / sqrt(12)`` in Q1.17. ``C[1]`` and
``C[2]`` are rounded half up, and ``C[0] = -2 Re C[1]``, so the three sum to
zero: ``C[0] = 37838``, ``C[1] = -18919 + 32768j``, ``C[2] = -18919 - 32768j``.
