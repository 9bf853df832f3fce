Run 37: the pivot clamp at 2^-10, every configuration laid out and signed off again
===================================================================================

The LDL^H factorization clamped every pivot to 2^-14 of the normalized
scale. With two nearly dependent users and no loading (noise variance 0 and
``CFG_NOISE_FLOOR`` 0, its reset value) the pair leaves a pivot of the size
of the rounding error of ``A``, and the ``A[i][j]`` beside it carry rounding
error of a larger size. Divided by the raised pivot, that error reached
``L`` up to 2^14 times over and, through ``A[i][k] conj(L[j][k])``, every
later column, so users that are well apart from the pair came out at full
scale. The exact bound ``|L| < 2^7.5`` of the arithmetic document holds for
exact ``A`` only. Commit 211cd75 moves the clamp to 2^-10 (``K = 10``) in
the RTL, the model and the document. Every configuration carries the unit,
so run 37 made new layouts of all six (the L with its recovery and release
1.3's metal-only ECO, the 1228.8 MHz grade, the rectangle, the wide-RAM
and the low-power derivatives) and signed off all eleven levels again with
the release bars, in the working build of a machine whose build folder
started empty. The steps are those of ``make signoff``, run from
scripts beside the build in the same lanes: the layouts three at a time,
then the whole runs one at a time beside the own checks, release 1.3's DRC
draws and the hand-off views.

The mend
--------

The two directed REs at the ports (one PRB, the same channel at every
DMRS symbol and subcarrier, the RE on beat 24, everything else zero) give
at the output, users 2 and 3, every sample of data symbol 2:

======  =====  =====================  =====================  =====================
Case    User   Pivot clamp 2^-14      Pivot clamp 2^-10      Float MMSE, loading 0
======  =====  =====================  =====================  =====================
A       2      (32767, 32767)         (-3268, -3272)         (-3256, -3245)
A       3      (32767, -32768)        (-3277, 3286)          (-3271, 3251)
B       2      (32767, -32768)        (-3270, -3299)         (-3244, -3311)
B       3      (32767, -32768)        (-3311, 3247)          (-3286, 3258)
======  =====  =====================  =====================  =====================

A clamp that forms no ``L`` column from a raised pivot mends a pair at
users 0 and 1 only: with the pair at users 1 and 2, or 2 and 3, the back
substitution carries the pair's estimates into user 0, up to 3,881 LSB of
Q3.13 off in the model. A higher clamp has no such case. Over the model
check's REs (a pair at each of the eight ordered positions, one user 2 to
4096 times the other, no loading, 1,602 REs) the users outside the pair
stay within 267.1 LSB of Q3.13 of the float MMSE, and no ``L`` saturates.
Over ten seeds of that construction the worst part was 267 LSB and four of
32,040 parts were over 200. That tail is the float estimate's own
sensitivity: rounding only the channel to Q2.14 moves it by up to 345 LSB.
The tests hold the users outside the pair within 400 LSB (461.9 LSB of
Q1.15 at the ports). ``make model-loss`` gives the same table as before to
every digit, since none of its pivots comes near either clamp.

The model check (``make model-check``) and the RTL test at the ports
(``make test-dependent``, vector set ``tests/cases/dependent``) fail on the
old clamp. In the model check the old clamp is a planted fault
(``caught pivot clamp at K = 14: case B: l saturates at 24 bits:
-23367591``), and ``make test-dependent-mutant`` runs the RTL test on a
copy with ``PIVOT_CLAMP_K = 14``::

  DEPENDENT float: FAIL, 48 samples off by more than 464 LSB of Q1.15, worst 36053 at PRB seq 81 symbol 2 sample 0 user 3
  DEPENDENT l: FAIL, 240 parts at a saturation value in 733 L outputs (1080 expected)
  pivot clamp at K = 14: the test failed in 1.1 s, as it must

On the mended RTL, and in the own checks of every configuration on its own
RTL and testbench::

  DEPENDENT model: pass, 9 PRBs equal to the model on every beat
  DEPENDENT float: pass, users outside the pair within 87.6 LSB of Q1.15 (bound 464), worst at PRB seq 84 symbol 8 sample 0 user 0
  DEPENDENT l: pass, 1080 L outputs, none saturated, largest part 523078 of 8388607

Layouts
-------

The first layouts failed twice, and each cause was mended before the
layouts were made again.

* The mended RTL synthesizes to 8,685.6 um2 of scan cells against the
  frozen RTL's 8,654.8 um2, and the outline rule then took one more 0.54 um
  step: a die of 260.01 x 173.34 um, over the 44,789.8 um2 that the
  specification fixes. The wide-RAM derivative, which takes its pins from
  the base's floorplan but is sized with its own RAMs, had its channel
  pins past its notch edge, and its global route ended with 300 tracks of
  overflow there. The outline basis is now the frozen RTL's figure, kept in
  ``flow/flow.mk`` (commit 71837ab), and every die is as released.
* Release 1.3's spare assignment traces the scan chains from flop to flop
  through buffers and inverters. On the new recovered layout one chain
  runs from ``u_lanes.ctx[44]`` through a ``CKINVDCx16`` that also has
  functional loads, which the search did not take for an inverter (``no
  scan path from net _000138_``). It takes clock inverters now (commit
  4692ba6). The ECO then placed the patch in its second round: 37 gates and
  one flop on 38 spares, 74 nets, the masks changed from M1 to M5 only, the
  patched netlist equal to the changed one and proved against release
  1.3's RTL. It was run with ``make r13`` before release 1.3's whole run.

The second layouts ran three at a time on four threads each, from 13:55
to 14:07 (12 minutes), with release 1.3's ECO after them:

==================================  ============================================  ================
Layout                              DEF (sha256, first eight digits)              Time
==================================  ============================================  ================
The L, to GDS (``make gds``)        6_final.def 1fecd934                          188 s
Its recovery (``make recover``)     recovered.def d62fdc15                        53 s
Release 1.3's ECO (``make r13``)    eco.def cba5079b                              12 min, by hand
1228.8 MHz grade to recovery        6_final.def 07628e28, recovered.def ac3cc040  354 s
Rectangle to recovery               6_final.def 588e7903, recovered.def 6ed68938  315 s
Wide-RAM derivative to recovery     6_final.def 37608ac9, recovered.def e390ea7a  321 s
Low-power derivative to recovery    6_final.def 20998b05, recovered.def 0acb8409  389 s
==================================  ============================================  ================

Sign-off
--------

Every whole run was made with ``--release``, one at a time, and compared
the lock. The record check of the rectangle failed on its routed wire:
416,302 um against the 398,809 um recorded (2% allowed), and the
recovered level's run, which had the same wire, was stopped after 9
minutes. The record was
renewed on both levels with ``--only routing --record`` and
``runs/signoff.csv`` committed, and both release runs were made again.

================================  ================  ====================  ==========  =========  ==========  ======================
Level                             Sign-off          Layout                Setup SS    Hold FF    Power (mW)  Run 36: setup, hold, mW
================================  ================  ====================  ==========  =========  ==========  ======================
``lomnica_pucch``                 PASS, 29 passed   6_final 1fecd934      +31.1 ps    +3.4 ps    54.43       +36.9, +2.9, 54.45
``lomnica_pucch_recovered``       PASS, 30 passed   recovered d62fdc15    +15.3 ps    +3.4 ps    54.30       +15.3, +2.9, 54.33
``lomnica_pucch_r13``             PASS, 30 passed   eco cba5079b          +13.8 ps    +3.4 ps    54.31       +15.1, +2.9, 54.33
``lomnica_pucch_fast``            PASS, 29 passed   6_final 07628e28      +22.2 ps    +3.7 ps    60.78       +30.0, +3.4, 60.51
``lomnica_pucch_fast_recovered``  PASS, 30 passed   recovered ac3cc040    +15.5 ps    +3.7 ps    60.66       +15.1, +3.4, 60.36
``lomnica_pucch_rect``            PASS, 29 passed   6_final 588e7903      +32.5 ps    +4.2 ps    54.41       +37.9, +4.1, 54.23
``lomnica_pucch_rect_recovered``  PASS, 30 passed   recovered 6ed68938    +15.4 ps    +4.5 ps    54.31       +15.2, +4.1, 54.12
``lomnica_pucch_wide``            PASS, 29 passed   6_final 37608ac9      +30.1 ps    +4.4 ps    44.49       +26.9, +0.9, 44.34
``lomnica_pucch_wide_recovered``  PASS, 30 passed   recovered e390ea7a    +15.2 ps    +4.4 ps    44.41       +15.4, +0.9, 44.20
``lomnica_pucch_lp``              PASS, 29 passed   6_final 20998b05      +15.4 ps    +8.7 ps    51.90       +30.4, +8.1, 51.86
``lomnica_pucch_lp_recovered``    PASS, 30 passed   recovered 0acb8409    +14.5 ps    +8.7 ps    51.79       +15.4, +8.1, 51.75
================================  ================  ====================  ==========  =========  ==========  ======================

The last column gives the figures of the layouts before the change, which
run 36 repeated byte for byte. Release 1.3's shift setup fell from +610.8
ps on the recovered layout to +312.1 ps with the patch, as it did before
the change (+330.3 ps).

Own checks
----------

Every own check of every level passed: scan shift through all eight
chains, the reset simulation in four states, the floorplan and scan
check, the model check, the RTL test of nearly dependent users and its
mutant on each level's own RTL and testbench, the Vt mix, the equivalence
checker's proofs of the routed and recovered netlists (and of release
1.3's ECO netlist against its RTL), release 1.3's mask comparison, the
spare reports, the SDC comparison of the grades and its test, the
rectangle's and the wide derivative's floorplan tests, the wrapper unit
benches and the bench with RAMs that drive X when idle, the lockstep bench
of release 1.3 and the low-power derivative and its mutant, the power
scripts' tests, the issue profiles and the LEF comparisons. The own checks
of the grade and the rectangle failed first, on the RTL test alone: it ran
the base's testbench against release 1.3's RTL, whose ``out_tuser`` carries
the OFDM symbol, and stopped at 20 differences. With each design's own
bench files (commit 1635192) both passed.

The low-power derivative's power at the workload (TT), recovered layouts
of both, by the same scripts and activity as run 34:

=================  ===============  ===============  ===============
Class (mW)         Release 1.3      Low power        Run 34
=================  ===============  ===============  ===============
clock tree         2.874            2.222            2.962, 2.209
register clock     4.289            2.677            4.288, 2.677
register data      2.650            2.380            2.612, 2.344
combinational      5.138            5.150            5.119, 5.161
standard cells     15.024           12.506 (-16.8%)  15.050, 12.469
=================  ===============  ===============  ===============

The closed level's cells draw 12.613 mW (``make power-lp``, run 34
12.579).

DRC over release 1.3's change
-----------------------------

The change's wires touch 30 windows of the new layout. Release 1.3's whole
run and the two seeds that ran first (6 and 8) drew 24 of them. Seeds 17,
283 and 525, which had reached the old layout's windows 19,2, 18,3 and
18,2, were started and their window clips read while their DRC ran. They
reach the other six, and with them every window over the change was drawn
with no marker beyond the stock rules (``r37_drc_windows.txt``, ``make
r13-drc-cover``). ``eco/r13/drc_seeds.txt`` now lists these five seeds,
each the only one that reaches some window. Seed 8's run was cut from its
make when the draws of the other old seeds were stopped, and ended on its
own with its DRC passed, so its stamp was set by hand.

Steps and times
---------------

=========================================  ===========  ==========================================
Phase                                      Wall time    Steps
=========================================  ===========  ==========================================
First layouts                              13:36-13:48  wide-RAM derivative's route and release
                                                        1.3's ECO failed, the other four passed
Shared inputs and the six layouts again    13:55-14:07  three at a time on four threads each
Release 1.3's ECO, by hand                 14:09-14:21  ``make r13``
Whole runs, one at a time                  14:04-17:54  eleven release runs of 11 to 24 min (8.6
                                                        to 12.2 cores), the rectangle's two a
                                                        second time after the record renewal
Own checks beside them                     14:07-16:10  one at a time at about one core; the
                                                        low-power derivative's recovered level 41
                                                        min with its power comparison
DRC draws of release 1.3                   14:22-16:16  seeds 6 and 8 on three cores, then 17, 283
                                                        and 525 on two cores each
Hand-off views                             14:53-18:10  seven view steps, 3 to 12 min each; the
                                                        rectangle's a second time after its runs
=========================================  ===========  ==========================================

The load stood at 17 to 24 on 15 cores until 16:16, while the DRC draws
and CI ran beside the whole runs, which took 20 to 24 minutes then, and at
6 to 19 after, when they took 11 to 22.

What was not done
-----------------

* ``make signoff`` from a fresh clone was not run on the mended RTL. The
  steps ran in the working build, which started empty on this machine, and
  two of them ran by hand (release 1.3's ECO after its fix, and the
  rectangle's record renewal); the rectangle's release runs and its views
  were made again after the renewal. Run 38 then made the six layouts in a
  fresh clone of commit 16c0c77, with an empty build and home, by make
  signoff's first two phases (10.5 minutes), and all eleven DEFs came out
  byte for byte as listed above. The whole runs, own checks and views were
  not repeated there.
* CI (``.ci/run``, fresh clone, empty home) passed on commit b87ab07 in
  926 s, beside the last whole runs, and on commit a9e6fea in 1,615 s
  beside the draws. The commits after b87ab07 change records and documents
  only.
* The detailed tables of ``doc/releases.md`` and release 1.7's hold-buffer
  count were not made again for these layouts.
