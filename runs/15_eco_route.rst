Run 15: ECO routing beside held wiring
======================================

Run 14 left the base signed off and both ECO revisions open on one goal of
our own, that an ECO route at most five nets a changed cell, because the ECO
stage routed every net again (38,610 and 38,828 nets over). The same
reroute moved thousands of clock sinks by more than our 1 ps bound. This run
made the stage that routes only the changed nets beside the held wiring of
every other net (``flow/scripts/eco_route.sh``, last tried in run 11) close on
the first ECO, built the first ECO with it on run 14's base, whose build
folder was reused unchanged, and started the second ECO on that first ECO. The ECO stages ran at 7 threads and
sign-off at 6. Figures that touch the macros rest on their typical-only
views and are estimates. Times are wall-clock beside other jobs.

What kept the stage from closing
--------------------------------

Each attempt below routed the first ECO's edits of run 14 (the same
database to the byte at 7 and at 11 threads) in rounds. A round routes the
changed nets beside every other net held as special wiring; held nets that
its markers name, or that pass within 0.2 um of one, may move in the next
round; once the router leaves no new marker, a check with every net regular
looks for markers that the base lacks, and their nets may move in the next
round.

======== ======================================== ================================ ==================
Scripts  Change                                   Router markers by round          Outcome
                                                  (new checker markers)
======== ======================================== ================================ ==================
21e9983  64 passes a round                        5, 1, 0 (88), 0 (37), 2          stopped in round 6
a79ebca  held M2 over changed cells movable       9                                stopped in round 2
a9200a4  20 passes a round, up to 16 rounds       5, 1, 0 (95), 1, 0 (44), 2, 9    stopped in round 8
8d547f6  only changed nets' drivers resized       0 (5), 0 (0)                     routed
======== ======================================== ================================ ==================

- **Held M2 over changed cells.** The markers that stayed to the last pass
  of a round lay on M2 beside a resized cell (``g_lane[3].u_lane/g_term[1]
  .u_term/_552_``), against held nets whose M2 wires cross it, where the
  router reaches the cell's M1 pins. Such held nets now stay regular and
  movable from the first round (a79ebca). That alone did not close the
  round: its nine markers were all on one net of that cell (``_145_``).
- **Passes.** A round either cleared its markers within seven passes or kept
  a few against held nets through all 64, which only the next round, with
  those nets movable, cleared; late passes also raised the count again (2 to
  38 and back in one round). Rounds now stop after 20 passes, and the stage
  allows 16 rounds (a9200a4).
- **Drivers resized on unchanged nets.** The edits gave the next drive
  strength to the driver of every net within 25 ps of the slew limit, which
  the full reroute needed, since it moved every net's slew. Thirteen of those
  drivers sat on nets that the ECO did not change, and the markers of every
  attempt lay among those nets in lane 3. After round 7 of the build at a9200a4, 281 nets
  had new wiring beside 6 new nets (a comparison of the nets of the DEF
  written from the round's database with the base's), 73 of them in the
  splitter and 69 in lane 3, against a bound of 320 at run 14's cell counts.
  The edits now resize only drivers of nets that they change (8d547f6). With held wiring, an unchanged
  net keeps its wire and its slew, so the base's one pin over our 300 ps
  margin (304.6 ps at SS) stays as it is in the first ECO.
- **A pin with no access point.** A trial of the second ECO on run 14's first
  ECO stopped in its second round on ``DRT-1231`` at the scan enable pin of
  an unchanged flop. The stage first took such a cell as changed (8d547f6),
  which did not help the second ECO below, and now routes the pin's net from
  nothing when the round runs again (ee09fb2).

The first ECO
-------------

``make eco1`` at 8d547f6 on run 14's base, at 7 threads. The edits replaced
the 9 stall flops and removed 2 gates of their next state, moved 14 loads of
one scan enable net behind a new buffer, and resized no driver, since none of
the 23 nets within 25 ps of the slew limit was one that they changed (15
cells added, 11 removed, none resized or moved). 34 nets had changed pins::

   Round  Routed  Movable  Router markers  New checker markers
   1      34      10       0               5 (10 nets)
   2      0       49       0               0

The edits took 2.5 minutes, the check of the base 1.5, each round 3 to 4 and
each check 1.5; the whole build, threshold swaps and GDS included, took 22
minutes. The threshold swaps then took setup from +9.7 to +12.1 ps. Sign-off
at 6 threads:

   SIGNOFF PASS pfe_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== ==============================================
Figure                          First ECO, run 15
=============================== ==============================================
Cells added, removed, resized   15, 11, 7 (all threshold swaps); none moved
Nets routed again (sign-off)    44, against 5 x 33 = 165 (goal passes, -121)
Setup at SS, TT, FF (func)      +12.1, +149.5, +220.2 ps
Hold at SS, TT, FF              +26.6, +20.2, +9.0 ps in both modes
Slew, worst pin                 304.6 ps at SS (the base's pin, limit 320)
Clock-pin slew at TT            57.9 ps (limit 60)
Clock skew at SS                61.7 ps
Port register skew              17.7 ps (``clk_core``), 3.3 ps (``clk_host``)
SLVT share                      1,021 of 65,331 cells (1.6%)
Static IR drop                  1.15% on VSS, 0.88% on VDD (estimate)
=============================== ==============================================

Our own checks pass but for two, each listed in ``signoff/pending``:

- The clock comparison fails on 19 of the 11,240 sinks of the base, which
  moved by -3.6 to +3.0 ps at SS. All 19 sit on ``clknet_leaf_3_clk_core_regs``
  and ``clknet_leaf_4_clk_core_regs``, the two leaves that lost stall flops,
  which the ECO therefore routes again. Every other sink stayed within 1 ps
  (largest move 0.97 ps). Run 14's full reroute moved 3,565.
- The margin check fails on the base's pin at 304.6 ps, whose net keeps its
  wire. Run 14's first ECO met the 300 ps target only by resizing drivers of
  nets that it did not otherwise change.

The hand-off views of the first ECO (the steps of ``make views`` for its
folder, at 8 threads) were written and passed their checks at SS, TT and FF.

The second ECO
--------------

``make eco2`` at 8d547f6 on run 15's first ECO, at 7 threads. The edits gave
11 terms a sign flop and each lane a sign inversion flop, and with their
repair added 323 cells and resized and moved 3 (term registers +36.5 ps and
flip paths +52.6 ps before the repair, in the flow's estimate). None of the
22 nets within 25 ps of the slew limit was one that they changed. 712 nets
had changed pins, and 806 held nets had an M2 wire over a changed cell::

   Round  Routed  Movable  Router markers  New checker markers
   1      712     806      18
   2      0       1671     5
   3      0       1701     5
   4      0       1708     0               296 (500 nets)
   5      0       1969     9
   6, 7   0       2009     stopped on DRT-1231 at g_lane[3].u_lane/g_term[10].u_term/high_bound[0]/D

Each round took 12 to 20 minutes. After round 2, 940 nets had new wiring
beside 323 new nets (the DEF comparison above), against a bound of about
five times the 329 cells changed before the threshold swaps. The router's
last markers sat on M2 among the term cells of lane 0, where the routed
nets from the splitter's columns meet the new sign logic, and each round
after the first freed 9 to 43 more held nets there. The check after round 4 found 296
markers that the first ECO lacks: 275 corner spacing (211 on M3), which the
router's own markers never showed beside held special wiring, and 21 of
end-of-line and metal spacing. In rounds 6 and 7 the router stopped on a pin with no access
point (``DRT-1231``) at the D pin of an unchanged term register. Taking its
cell as changed, as 8d547f6 does, routed one held net over it and made three
movable, and the pin still had no access point, so the build was stopped in
round 8, after 90 minutes of routing.

Three trials looked past that, on copies of its databases:

- The edited database of this build routed with every unchanged net
  regular and keeping its wire (no held wiring, so that the router sees
  every rule), 20 passes: the
  router stopped in its third pass on ``DRT-1231`` at the scan enable pin of
  an unchanged flop, with 696 markers left.
- Round 6 of the stopped build again, from its database, with the scripts of
  ee09fb2 at 14 threads: the D pin's net routed from nothing cleared the
  access point, the router ended with no marker, and the check found 71 new
  markers, against 296 after round 4. Its seventh round ended with 7 router markers,
  and the trial ended there.
- The same seventh round with held nets within 0.2 um of the check's
  markers made movable as well (a change to the stage that is not
  committed): 598 more nets became movable, the round stopped once on
  ``DRT-1231`` at another unchanged flop's scan enable pin, and when run
  again ended with 15 router markers, against 7 without the change. The
  trial was stopped there.

What stays open
---------------

- The second ECO revision in the README is still run 14's, built by the full
  reroute on run 14's first ECO: ``SIGNOFF OPEN`` on the rerouted nets goal
  (38,828 over), and our clock comparison fails on 4,045 sinks. ``make eco2``
  now builds on run 15's first ECO instead.
- The second ECO's routing stage needs fewer rounds. The router's markers
  do not show corner spacing against held special wiring, so a clean round
  meets a check with hundreds of markers, and each marker's held net only
  moves in the round after. Making held nets near the check's markers
  movable made the next round worse in the trial above, so the way forward
  is still open: a form of held wiring whose corner spacing the router
  checks would remove the cause. A pin with no access point now has its net
  routed from nothing (ee09fb2); no build has run with it yet, and in the
  trials a new such pin turned up as more nets became movable.
- With 940 nets of new wiring and 323 new nets after round 2, the second ECO
  had used about three quarters of the bound that its 329 changed cells give
  (1,645 nets, before threshold swaps add to it).
- The base's pin at 304.6 ps stays over our 300 ps margin in the first ECO
  too, and the clock skew at SS (61.7 ps) stays over the plan's 60 ps.

Not run
-------

- A clean-checkout ``make signoff``; the base is run 14's, reused.
- DRC draws beyond sign-off's own on the first ECO.
