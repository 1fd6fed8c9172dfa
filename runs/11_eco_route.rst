Run 11: the first ECO routed on its changed nets alone
=====================================================

Release 1.0 and run 10 routed every ECO revision again from the guides,
clock nets included, so sign-off's ``nets_rerouted`` read about 39,000 for a
change of a few dozen cells and most clock sinks moved by a few picoseconds.
Run 10 had tried to hold the unchanged nets as special wiring and had
stopped on three problems: ``DRT-0218`` when held nets were released, routes
that did not converge where the design is dense, and corner-spacing errors
between held and new wires that the router did not see. This run found the
cause of each, built a routing stage from them, and rebuilt the first ECO
with it on run 10's base. It also rebuilt the base from a clean checkout.

Figures that touch the macros rest on their typical-only views and are
estimates. ECO stages ran at 7 threads, as before.

The base from a clean checkout
------------------------------

A clean clone of ecdac2c with an empty build folder ran ``make gds`` at 8
threads in 2 hours 9 minutes (12:41 to 14:50). Its netlist and DEF are the
same to the byte as run 10's base (``6_final.v`` 4b2d6b4e..., ``6_final.def``
02db33ba...), and so are the stage summaries, so run 10's sign-off of the
base (``SIGNOFF PASS``, +13.8 ps) stands for this flow. The stage hashes of
the base do not change with the ECO routing settings, which have a section
of their own.

Why holding wires failed before
-------------------------------

Three causes were found, each on the first ECO of run 10's base, whose edits
change the pins of 121 nets (15 cells added, 11 removed, 23 resized, 14
moved).

- **Stale router state.** The router keeps its view of the design between
  calls in one session. It follows cells and connections, but not a net
  that turns special or regular, so in a second route of the same session
  the nets released from special wiring kept their old shapes in the
  router's view, and their new guides were read as unconnected::

     [WARNING DRT-0215] Pin u_splitter/_14960_/B1 not covered by guide.
     [ERROR DRT-0218] Guide is not connected to design for net u_splitter/_02036_

  This was the ``DRT-0218`` of run 10 too, which was then put down to stale
  guides. Each round of routing now runs in a process of its own.
- **Guides blind to held wiring.** Global routing takes no capacity from
  the special wiring of signal nets. With every other net held, its
  resources on M2 were derated by 48.71%, as on the base with no wiring at
  all (48.72%), so the guides crossed regions that the held wires fill. With
  the other nets still regular and wired, global routing counts their
  wires (M2 resources 207,972 against 395,055), so it now runs before the
  wires are held. The first round then started from 1,080 markers instead of
  1,589, and ended at 19 after seven passes, where the blind guides had left
  37 after nine.
- **Rounds that started again from nothing.** Released nets were routed
  from nothing in each round, and each round disturbed new neighbours: 19,
  8, 42 and 60 markers in four rounds. Now every net routed in one round, and
  every held net that a marker names, stays a regular net with its wire in
  the next, and the router may move it. Continued in that form from the
  second round of a trial, the third and fourth rounds left 3 markers and
  then none.

Corner spacing was the third problem of run 10. The router checks it
between regular nets, but missed it against held special wiring, so every
routed database is checked again in a session of its own with every net
regular (``drt::check_drc``). The checker also reports 467 markers on run
10's base, which sign-off's deck passes (end-of-line keep-out, corner and
metal spacing, minimum width), so only markers that the revision before
does not have count. After the fourth round of the trial above it found 558, of which 95
were new (83 corner spacing between held and routed wires). Their nets may
move in the next round. The check of the revision before first ran in the
edits session, which grew to 29 GB beside another route and was killed by
the kernel, so it too runs in a process of its own.

The routing stage
-----------------

``flow/scripts/eco.tcl`` now ends with the edited database, the nets whose
pins changed (their cells, masters, places or orientations differ from the
revision before) and the changed cells. ``flow/scripts/eco_route.sh`` then
runs rounds of ``eco_route.tcl``, each in its own process:

- the wires of the nets to route come off, and global routing gives them
  guides beside the wiring of every other net;
- every other net but the movable ones is copied into special wiring of the
  same shapes (router patches read from a DEF of the same database), its
  wire detached and its guides set aside, and any held net with an M1 shape
  over a changed cell is routed instead;
- the router runs ten passes, and the held wires are attached again;
- held nets that its new markers name become movable for the next round.

When a round leaves no new marker, ``eco_check.tcl`` checks the layout with
every net regular and checks antennas. New markers make their nets movable
for another round, and the stage ends when neither the router nor the
checker leaves a new marker, or fails after eight rounds. Nothing in it asks
how the pins changed, so a metal-only change that reconnects placed spares
takes the same path. ``eco_final.tcl`` then fills, writes and extracts the
revision as before, and the margin stages follow.

The first ECO with the stage
----------------------------

The first ECO was built on run 10's base with the scripts of 4504040 (the
edits as in run 10, then the routing stage), at 7 threads. The edits
changed the same cells as in run 10, and the pins of 121 nets. The checker
found 467 markers on the base, as before. The rounds:

===== ============ ======= ================ ===========================
Round Routed from  Movable New router     Held nets named
      nothing              markers
===== ============ ======= ================ ===========================
1     121          0       17               10
2     0            131     16               3
3     0            134     5                2
4     0            136     4                0
===== ============ ======= ================ ===========================

Each round took 10 to 18 minutes, most of it in the router. The stage then
stopped, because the four markers were shorts between routed nets alone::

   violation type: Short
       srcs: net:u_splitter/_00946_ net:u_splitter/_01564_
       bbox = (60.4210, 76.0960) - (60.5870, 76.1280) on Layer M6
   ECO ROUTE: markers left after round 4 with no held net to release

Net ``u_splitter/_00946_`` shorted on M5 and M6 with four other nets, all of
them free to move, where the held wiring around them left no other way, and
no marker named the held nets in the way. Held nets with a shape within
0.2 um of a new marker now become movable as well (943d6dd). That form was
tried by continuing the same build from its fourth round, so it is a trial
and not a build of that commit:

===== ======= ============== ==========================================
Round Movable New router     Held nets named, and within 0.2 um
              markers
===== ======= ============== ==========================================
5     136     4              0 named, 112 near
6     248     12             6 named, 251 near
===== ======= ============== ==========================================

Freeing 112 more nets did not clear the four shorts: the router started
from 419 markers, most of them the checker's markers of the revision before
on the nets just freed, and ended with 12 new ones (4 shorts, 6 metal
spacing). The next round would have freed another 257 nets, which already
goes past the bound of five nets a changed cell (335 for this ECO), so the
trial was stopped. Routing beside held wiring now gets within a few markers
of a clean route on the first ECO, but does not close it.

What stays open and what comes next
-----------------------------------

- The first ECO has no routed database from the new stage, so none was
  signed off, and neither the goal on ``nets_rerouted`` nor the clock
  comparison has a result from it. ``make eco1`` stops in the routing stage
  at this commit. Run 10's first ECO (full reroute) remains its signed-off
  revision, with the misses in ``signoff/pending``.
- The second ECO was not built with the new stage.
- The markers that stop the stage lie in the splitter, around one net
  (``u_splitter/_00946_``) among four others on M5 and M6. The next attempt
  should look at that spot in the layout, and at releasing held nets by the
  tracks that the stuck net needs rather than by distance, before widening
  the set any further.
- The base's 17 pins between 300 and 303.2 ps of slew stay, since the margin
  stage cannot yet route a resized driver's nets alone.
- No clean-checkout ``make signoff`` of release 1.1 ran. A clean checkout of
  8669417 started one and was stopped at once, because the new ECO routing
  setting had changed the hash of the base's routing stages, which would have
  rebuilt them (the setting now has a section of its own).

Not run
-------

- Sign-off of any revision; the base's figures are run 10's, which this
  run's clean rebuild reproduced to the byte.
- DRC draws beyond seed 18 on the base, and any on the first ECO.
- The margin stages, extraction and own checks on a first ECO from the new
  stage, which never got past routing.

DRC draws on the base
---------------------

Sign-off's DRC checks 55 of the die's 273 windows of 10 um in a run. On the
base of the clean checkout, which is run 10's base, ``signoff run
signoff/pfe.toml --only drc --seed N`` ran with seeds 6 to 18, and each of
the thirteen passed (``PASS  drc  3 of 3 items passed``, 411 to 502 s at 7
threads). With run 10's own sign-off draw these fourteen draws reached 197
windows, placed by the extent of each window's clipped shapes (north at the
top, ``#`` drawn at least once)::

   ..#.#.#.####.........
   ################..#.#
   #############.#......
   ###############......
   ################.#...
   ###############....##
   ##############.###.##
   ################...#.
   ##############.###.#.
   #############.####...
   ##############.#.....
   ....##########....#..
   ##..#########...#....

The 76 windows left unchecked lie mostly over the eastern macro stacks and
the east strip, as on the final revision in run 09, and along the south
edge. Run 10's draws 2 to 5 on this base passed too, but their windows were
not kept, so they are not in the map. The base has had fourteen draws here
against the final revision's thirty, and the first ECO has no database from
the new routing stage to draw on.
