Run 17: slew repair after the ECO's routing rounds
==================================================

Run 16's second ECO failed sign-off on the slew limit alone, on two nets
that the ECO stage had routed again. This run adds a slew repair to the
stage after its routing rounds and finishes that second ECO with it. The
base and the first ECO are those of run 16, which passed sign-off. Figures
that touch the macros rest on their typical-only views and are estimates.
The ECO steps ran at 7 threads, sign-off at 12 and the views at 3 beside
it. Sign-off ran in a clone of the project with no lock folder beside it,
so its ``lock`` check reads not applicable there.

Cause
-----

The two nets were estimated before routing and measured only after it::

   net          loads  driver                          routed wire  worst pin
   eco2_net_2   11     eco2_cell_3 (BUFx4)             216 um       346.2 ps at SS
   net1074      50     wire1090 (BUFx24, largest)      72 um        331.4 ps at FF

``eco2_net_2`` is new: one of the eight page flag buffers, which sits beside
its schema flop and drives the first lane's terms across the block. The
edits judge a changed net on the extraction of the revision before, where a
new net has no wire, so its estimate was the pin load alone. ``net1074`` is
a scan enable net of the base that gained the SE pin of a new inversion
flop. Its worst pin read 215.1 ps over both corners in the first ECO, with
68.7 um of wire on M2 to M4 in the DEF. Routed again, it had 71.9 um, of
which 22.4 um is on M2 against 16.4 um before and 13.9 um on M4 against
21.1 um, and read 331.4 ps. The slew stage
after routing can only give a driver its SLVT twin, and both drivers stayed
over with theirs.

Repair
------

``flow/scripts/eco_slew.sh`` runs after the routing rounds (fe13943). It
extracts the routed database and reads every pin of a net that the stage
routed again at both corners against the 300 ps target, with each driver
over it given its SLVT twin for the check, as the slew stage would. A net
still over takes a driver of its own function and threshold at least twice
as strong, or, if there is none, has its loads over the target moved behind
a new BUFx12f placed among them. The changed cells are legalized with every
other cell locked, their nets are routed by ``eco_route.sh`` beside the
held wiring, and the check runs again, at most three repairs in all.

On run 16's routed second ECO the check flagged exactly the two nets that
sign-off failed, with the figures of the slew stage (346.2 and 331.4 ps).
On the first ECO's routed database it read none of the 44 nets over 300 ps,
so the step leaves that revision as it was.

The second ECO
--------------

``eco_slew.sh`` and the steps after it ran at fe13943 on run 16's routed
database of the second ECO (``eco_route.sh`` of 576e1f2, which the change
to it at fe13943 leaves as it was for a first pass), 03:58 to 04:22::

   Check 1: Net eco2_net_2: 10 pins over 300 ps, worst 346.2 ps; resize eco2_cell_3 from BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L
   Check 1: Net net1074: 24 pins over 300 ps, worst 331.4 ps; 24 loads behind a new buffer
   Repair 1: Round 1: 4 nets listed, 0 router markers
   Repair 1: Check after round 1: 0 markers, 0 nets over the antenna rules
   Check 2: Nets routed again: 1537, with pins over 300 ps: 0, worst 0.0 ps

The slew stage then found only the base's pin over the target (305.4 ps at
SS on ``g_lane[3].u_lane/g_term[5].u_term/_552_/B1``, whose net the ECO does
not route). Sign-off at 12 threads, recording its figures::

   SIGNOFF PASS pfe_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

=============================== ===================== =====================
Second ECO                      run 16                run 17
=============================== ===================== =====================
sign-off                        FAIL (electrical)     PASS
pins over 320 ps (SS, TT, FF)   9, 6, 16              0, 0, 0
worst slew, SS                  346.2 ps              305.4 ps (base pin)
setup at SS, TT, FF             +12.3, +149.3,        +12.3, +148.8,
                                +220.1 ps             +220.1 ps
hold at SS, TT, FF              +25.8, +19.8, +9.0    +26.0, +19.8, +9.0
cells added or resized          344 (323, 21)         345 (324, 21)
cells moved                     3                     3
nets routed again (bound 1,735) 1,053                 1,054
wire length                     672,870 um            672,858 um
=============================== ===================== =====================

Clock skew is 62.0 ps at SS and clock pin slew 57.9 ps at TT, as in run 16.
Our own scripts pass but for two. The clock comparison fails on the same 50
sinks as in run 16 (-1.20 to +3.32 ps at SS, on nine leaf nets of the first
lane that take the new flops). The margin check fails on the base's pin at
305.4 ps at SS, against our 300 ps target. The steps of ``make views`` for
the second ECO wrote its views and passed their checks at SS, TT and FF.

Rebuild from the edits
----------------------

``make eco2`` at f66bdf2 then ran in a fresh clone on run 16's base, 04:49
to 06:56 at 7 threads, which built the first ECO and then the second from
their edits. The first ECO's slew check read none of its 44 nets over the
target, and its DEF is byte for byte run 16's. The second ECO repeated run
16's three rounds and this run's repair line for line, and its DEF and
netlist are byte for byte the ones signed off above. CI (``.ci/run`` with an
empty home folder) passed at f66bdf2 in 13.5 minutes, held to three cores
beside that build.

Not run
-------

``make signoff`` from a clean checkout was not run, and neither was
sign-off on the rebuilt databases, which equal the signed-off ones.
