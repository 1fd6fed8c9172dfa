Run 16: held wiring as the router reads it
==========================================

This run rebuilt all three revisions on a machine whose build folders were
empty, so the base ran from synthesis, and found why the ECO stage's rounds
had not closed on the second ECO. Figures that touch the macros rest on their
typical-only views and are estimates. The base stages ran at 12 threads up to
the post-route repair and at 8 from the fill and extraction stage, as run 14
ran them, the ECO stages at 7, and sign-off at 8 for the base and 6 for the
ECOs. Times are wall-clock beside other jobs. Sign-off ran in a clone of the
project with no lock folder beside it, so its ``lock`` check reads not
applicable there; in the project's checkout ``signoff run signoff/pfe.toml
--only lock`` passes.

The base
--------

``make repair`` and then ``make THREADS=8 gds`` at 3799dba, whose base
scripts are those of run 14, took 2 hours (21:50 to 23:50). The result is
run 14's base again: synthesis gave the same 50,549 logic cells, the
routed wire length (665,806 um) and the 65,327 placed cells are run 14's,
and sign-off's record check, which holds every recorded figure within 2% of
``runs/signoff.csv``, passes::

   SIGNOFF PASS pfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Our own scripts pass but for the margin check, on the same pin as before
(304.6 ps at SS on ``g_lane[3].u_lane/g_term[5].u_term/_552_/B1``).

Why held wiring hid corner spacing
----------------------------------

The ECO stage holds every unchanged net as special wiring, one box for each
segment as the path iterator draws it, end extensions included. The
router's reader (``io::Parser::updateNetRouting`` and ``getSBoxCoords`` in
the detailed router's source) takes a special box as a centre line, and for
a box of shape ``NONE`` extends both ends by half the width again. Every held
segment therefore reached 9 nm further at each end, on M2 and M3, in the
router's view than in the checker's. Where a new wire ends diagonally
beside the true end of a held wire, the router sees a parallel run that
meets its spacing and no corner to check, and the check with every net
regular then found the corner spacing markers by the hundred. We infer,
without a check, that the false extension also gave the router some of its
markers against held nets. The boxes now carry the shape ``COREWIRE``, whose ends
the router truncates, so it reads them as drawn (3799dba).

=============================== ===================== =====================
ECO stage, first rounds         run 15 (shape NONE)   run 16 (COREWIRE)
=============================== ===================== =====================
first ECO, round 1              0 router markers,     0 router markers,
                                5 new checker         no new checker
                                markers (10 nets)     marker; done
second ECO, round 1             18 router markers     1 router marker
second ECO, first clean check   296 new (round 4)     15 new (round 2)
=============================== ===================== =====================

The first ECO
-------------

``make eco1`` at 3799dba on this base, 23:50 to 00:20. The edits are those
of run 15 (15 cells added, 11 removed, 7 threshold swaps, none moved), and
the stage closed in one round::

   Round 1: 34 nets listed, 0 router markers
   Check after round 1: 0 markers, 0 nets over the antenna rules

Sign-off at 6 threads, recording its figures::

   SIGNOFF PASS pfe_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Sign-off counted 36 nets routed again, against 44 in run 15 and a bound of
165. Setup is +12.1, +149.6 and +220.2 ps at SS, TT and FF, hold +25.9,
+20.2 and +9.0 ps, clock-pin slew 57.9 ps at TT and clock skew 61.7 ps at
SS. Our clock comparison fails on 16 of the 11,240 sinks of the base,
which moved by -3.6 to +3.7 ps at SS, eight on each of the two leaf nets
that lost stall flops (``clknet_leaf_3_clk_core_regs`` and
``clknet_leaf_4_clk_core_regs``); every other sink stayed within 1 ps.
The margin check fails on the base's pin, whose net keeps its wire. ``make THREADS=8 views`` wrote the views of the base and the first
ECO and passed their checks at SS, TT and FF, and rejected both bad inputs
(18 minutes).

The second ECO
--------------

``make eco2`` at 3799dba on this first ECO, 00:20 to 01:17. The edits are
those of run 15 (712 nets with changed pins, 806 held nets with M2 over a
changed cell)::

   Round  Routed  Movable  Router markers  New checker markers
   1      712     806      1
   2      0       1532     0               15 (8 nets)
   3      0       1533     0               12 (7 nets)

After round 3 the stage stopped with no held net to release: every net that
the 12 markers named was already free to move, and the router took them as
clean. They were of kinds that the first ECO also has by the hundred in the
checker's report (end-of-line keep-out and spacing, metal spacing, corner
spacing), at new places::

   Lef58EolKeepOut        M5  (37.9200, 104.2430) - (37.9440, 104.2450)  eco2_net_30
   Corner Spacing         M2  (78.1070, 125.6760) - (78.1150, 125.6940)  g_lane[3].u_lane/input_columns[120]
                                                                          clknet_leaf_10_g_lane[3].u_lane/input_clk
   Corner Spacing         M4  (127.6850, 5.9760) - (127.7170, 6.0000)    g_lane[0].u_lane/g_term[8].u_term/_032_
                                                                          eco2_net_393

A net that the check names after it was free to move is now routed from
nothing in the next round, clock nets aside, which stay movable so that the
signal net beside them gives way (576e1f2). The check of round 3's database
with that change named 6 nets to route from nothing and left the clock leaf
movable. The stage and the steps after it (the recipe of ``make eco2`` from
``eco_route.sh`` on, on the same edited database, since ``eco.tcl`` had not
changed) then ran at 576e1f2, 01:24 to 02:31::

   Round  Routed  Movable  Router markers  New checker markers
   1      712     806      1
   2      0       1532     0               15 (8 nets)
   3      6       1527     0               0

Rounds 1 and 2 repeated the first attempt exactly. The edits and their repair
added 323 cells, resized 21 (threshold swaps among them) and moved 3 (344
added or resized against 400, 0.005% moved). The threshold swaps took setup
at SS from +10.5 to +12.3 ps in the flow's extraction. A sign-off run of
the frozen, placement and goals checks alone counted 1,053 nets routed
again, 682 under our bound of 1,735, so the goal's pending row was removed
before the whole sign-off, which at 7 threads gave::

   SIGNOFF FAIL pfe_eco2 (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

The electrical check fails on slew: 9 pins over the 320 ps limit at SS
(worst 346.2 ps at ``eco2_cell_290/B2``), 6 at TT and 16 at FF (worst 331.4
ps at ``clone1223/A``). They lie on two nets that the edits changed::

   net          loads  driver                          worst pin
   eco2_net_2   11     eco2_cell_3 (BUFx4, SLVT)        346.2 ps at SS
   net1074      50     wire1090 (BUFx24, SLVT)          331.4 ps at FF

Before routing, the edits estimated every changed net more than 25 ps under
the limit, so they resized no driver. The flow's slew stage saw 51 pins
over our 300 ps target after routing (worst 346.2 ps) and could only give
drivers their SLVT twins, which left both over. Every other check passed,
equivalence with the patched RTL, the frozen clock tree (55 added flops
excepted) and DRC among them. Setup is +12.3, +149.3 and +220.1 ps at SS,
TT and FF, hold +25.8, +19.8 and +9.0 ps, and clock skew 62.0 ps at SS.
Our own clock comparison fails on 50 of the 11,240 sinks of the first ECO,
which moved by -1.2 to +3.3 ps at SS, all on nine leaf nets of the first
lane's input and term field clocks, which take the new flops; every other
sink moved by at most 1.00 ps. The margin check fails on the pins over the
limit.
The SLVT share is 1.6% (1,040 of 65,654). The steps of ``make views`` for the
second ECO wrote its views and passed their checks at SS, TT and FF.
Sign-off again at 14 threads, with the slew miss in ``signoff/pending``::

   SIGNOFF OPEN pfe_eco2 (not signed off): 28 passed; open: electrical; not applicable: lock, antenna, rebuilt, levels, faults

What stays open
---------------

- The second ECO misses the slew limit on two changed nets. The ECO stage
  needs a slew repair after its routing rounds that resizes or buffers the
  drivers of changed nets over the target, and routes their nets in one more
  round. The miss stands in ``signoff/pending``, and the second ECO revision
  is not signed off.
- Both ECOs fail our 1 ps clock comparison on the leaves whose flops the
  edits change, and the base and the first ECO keep the base's pin at 304.6
  ps over our 300 ps slew target.

Not run
-------

- A clean-checkout ``make signoff``; the ECO stage of the second ECO ran
  from the recipe's second step on.
- DRC draws beyond sign-off's own.
