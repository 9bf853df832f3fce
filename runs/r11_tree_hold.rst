Run 11: tree and hold repair of release 1.1
===========================================

Each change was tried on the placement of release 1.0 and judged at the
tree stage, from the tree builder's latency and skew and the hold cells
that the stage added. The promising ones were taken through routing and the
ECO, and timed one corner at a time on OpenROAD's extraction, as sign-off
times (on the layout of run 9 that timing gave sign-off's slack to 0.3 ps).
Latencies are in ps at SS.

Hold repair
-----------

Run 10 showed that 4,438 of the 7,892 hold buffers padded paths that met
hold without them. Two changes took them out:

- The tree stage and the route stage repair hold to 0 ps and only at ends
  that miss it (the router's hook), where they repaired to 10 ps and padded
  every narrow end. Their wires are estimates, and the ECO repairs what the
  extracted wires change.
- The closure ECO repairs hold to 5 ps, where it was 15. Its session, with
  both corners loaded and one reference pin for the port budgets, read
  hold kinder than timing one corner at a time on OpenROAD's extraction:
  by 0.8 to 4.6 ps in the trials below and by 2.9 ps on the released
  layout. With 8 ps it added three times the buffers and left one port end
  of the release layout unrepaired.

In the trials the closure ECO timed an OpenROAD extraction of the filled
layout, and the leakage-recovery ECO does so in the release. The release's
closure ECO times the router's own extraction, which the finish stage
writes. A rule in ``flow/back.mk`` was meant to replace that file with
OpenROAD's extraction, but the finish stage wrote the same file first, so
make never ran the rule, and runs 12 and 13 were built so. The rule was
taken out after run 13, and the flow without it rebuilt both DEFs of
release 1.1 byte for byte. The router's extraction read 5.6 ps less setup
and 4.5 ps more hold slack at SS than sign-off's on the release 1.0 layout.

Clock tree
----------

=====  ================================================  ==============  ====  ==========  =======  =============
Trial  Change                                            Tree latency    Skew  Hold cells  Hold     Final hold at
                                                         (builder)             at tree     buffers  FF, SS setup
=====  ================================================  ==============  ====  ==========  =======  =============
B0     Release 1.0 settings (ECO on the new extraction)  278.5 to 317.9  39.3  4,537       8,042    +14.7, +47.1
E1     Hold to 0 ps at ends that miss, tree and route    278.5 to 317.9  39.3  2,238       3,060    +2.2, +47.4
E2     E1 and leaves at 55 ps of slew                    289.8 to 320.5  30.7  1,396       1,982    +2.8, +30.2
T1     E2 and clusters of 32 sinks over 60 um            280.4 to 311.8  31.4  1,117       --       --
T2     T1 with only x8 to x24 buffers                    283.1 to 358.9  75.8  2,240       --       --
G1     T1 and clock gates as ICGx4 (LVT)                 256.7 to 289.5  32.8  897         1,575    +0.4, +33.7
G5     G1 in SLVT: gates and every tree buffer           226.0 to 259.7  33.7  964         1,918    +3.7, +38.9
G6     G1 with clusters of 40 over 70 um                 261.7 to 298.1  36.4  1,298       --       --
P1     G5 and port capture registers 20 ps early         245.7 to 303.1  57.4  459         1,281    +4.3, +35.9
R1     G5 and RAM pins on x12 buffers, 10 ps early       226.0 to 259.7  33.7  1,448       --       --
VT     ICGx4 SLVT, LVT leaves, SLVT trunk                258.8 to 307.4  48.7  1,500       2,288    -4.4, +29.8
=====  ================================================  ==============  ====  ==========  =======  =============

Trials E1 to R1 all repaired hold in the ECO to 5 ps, except E1 and E2
(3 ps). A wider slew aim and larger clusters each cut the tree-stage hold
cells, because more neighbouring registers share a leaf and the skew
between leaves fell. The clock gate was the slowest stage of every gated
branch: an ICGx1 driving a BUFx24. The x4 gate took 24 ps off the tree.

An SLVT tree (G5) reached 219.1 ps of mean latency on the routed layout
(204.7 to 242.3 ps, 37.6 ps of skew), against 248.1 ps for the same tree in
LVT. It cost 0.17 mW of leakage at SS (the cells' 0.331 mW became
0.502 mW) and 0.2 mW more clock power at TT, so release 1.1 keeps the tree
in LVT. Asking the builder for earlier port registers (P1) halved the
port-class buffers, but the builder delayed every other branch by about
28 ps to make the offset. Moving the RAM pins higher (R1) added hold cells
on the RAM side. A tree with SLVT trunk buffers and LVT leaves (VT) changes
the ratio of FF to SS latency from branch to branch, so the port budgets'
one reference pin lay far from the FF mean, and the ECO session read hold
9 ps kinder than sign-off.

Release 1.1 takes G1's settings with the ECO changes above.
