Run 13: the page port register skew mended, and the sign inversion registered in every lane
===========================================================================================

Run 12 left two misses. Its base clocked one page port register 54.4 ps
before the mean of the 545 port registers at SS, against the 44.45 ps that
sign-off allows, and its second ECO went over the specification's 400 cells
with hold missed at FF. This run found the cause of each, mended the flow and
the second ECO's patch, and built the base from the clock tree stage on, then
both ECO revisions, in a clone with the build folder of run 12's base (its
stages up to placement are unchanged by content). Figures that touch the
macros rest on their typical-only views and are estimates. The base stages
ran at 12 threads, the ECO stages at 11 and sign-off at 4 (12 for the second
ECO).

The early port register
-----------------------

The register was ``u_page_in/g_entry[1].data[207]``. The tree builder had
hung it straight on a branch net of the entry 1 gated tree, beside the leaf
buffers below that branch::

   leaf clknet_1_0__leaf_u_page_in/g_entry[1].entry_clk
     clkdly_260 A 342.6   clkdly_254 A 342.9   clkdly_243 A 341.2
     u_page_in/g_entry[1].data[207]$_DFF_P_ CLK 342.9
     clkbuf_leaf_15_u_page_in/g_entry[1].entry_clk A 345.2   ...

The balancing step delays the highest node whose whole subtree is early. The
branch's subtree reached the target through its leaves, so the branch took no
delay, and the one register on it stayed about 50 ps ahead of the rest of
its entry at the tree stage and 54.4 ps ahead of the port register mean at
sign-off. Its twin in entry 0 sat the
same way. Each balancing round now also gives the early registers of such a
branch a delay buffer of their own (d2a769c). A first form that did the same
on every leaf net put 205 delay buffers in the first round where 46 had gone
before, for spreads inside a leaf that the skew limit does not need, and was
stopped after that round.

=============================== ============ ============
Tree stage, ``clk_core`` at SS  run 12       run 13
=============================== ============ ============
after balancing                 337.4 to     380.4 to
                                409.5 ps     409.5 ps
delay buffers                   261          277
=============================== ============ ============

The second ECO
--------------

Run 12's second ECO registered each term's sign inversion once, in the first
lane, and sent it to twelve XOR gates in the four lanes. The flop's output
crossed the lane bands through a split buffer into a slow XOR, and the path
missed setup by 71.9 ps after routing. The threshold swaps that closed it
took 127 cells, and the change came to 450::

   Startpoint: g_lane[0].u_lane/flip_n[10]$_DFF_P_
        8   11.0  106.4  123.9  564.0 v g_lane[0].u_lane/flip_n[10]$_DFF_P_/QN
        6   47.0  123.3   63.2  627.2 v split/Y (BUFx4f_ASAP7_75t_L)
        3    2.7   71.4  121.4  748.6 v eco2_cell_453/Y (XOR2x1_ASAP7_75t_L)

Every lane now registers the first lane's inversion beside its own operands,
in the patch and in the edit script alike, so each flop drives three XOR gates
next to it. That adds 33 flops. Three more faults of the edits were mended
with it:

- New flops joined the scan chain ahead of the nearest flop of their clock.
  A sign flop then shifted from a flop of another lane whose clock came 63
  ps earlier, and missed hold by 12.6 ps at FF after routing. A new flop now
  goes behind the clock peer whose leaf it joins.
- The eight flag inverters drive eleven terms each. As INVx1 they left pins
  at up to 406 ps. They are INVx4 now.
- The sign flop's gate read the long net from the splitter to the equality
  flop, and added load at its far end. It reads the equality flop's own D
  net now.

The threshold swaps of an ECO revision now stop at the 400 cells less the
edits, their repair, the slew swaps and a reserve of 10. A dry run of the
edits and their repair on run 12's first ECO gave 325 cells added and 11
resized, flip paths at +49.7 ps before repair (-41.9 ps in run 12), and
sign-off's equivalence check passed on it (6 of 6). The second ECO's bench
passed on the new patch (16 of 16).

The base
--------

The base ran from the clock tree stage to GDS in 1 hour 42 minutes (05:15
to 06:57) at d2a769c, with the margin stage scripts of 998f25d, which leave
the base as before (the ECO swap budget reads an ECO summary that a base
does not have). Global routing had no overflow, the router left no marker,
and the post-route repair split the same scan enable leaf as in run 12
(``net1121``, 48 of 93 loads behind 4 buffers). Sign-off, run twice because
the first run asked for the stale pending row to go, passed::

   SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ====================== ======================
Base, sign-off                      run 12 (0bb8fda)       run 13 (d2a769c)
=================================== ====================== ======================
page port register skew, SS         54.4 ps (over 44.45)   17.5 ps
``clk_core`` skew, SS               83.0 ps                48.4 ps
setup, func, SS                     +13.0 ps               +12.1 ps
hold, FF                            +13.2 ps               +9.0 ps
clock-pin slew, TT                  48.7 ps                59.9 ps (limit 60)
worst signal slew, SS               300.0 ps               304.6 ps (limit 320)
IR drop, VSS                        1.15%                  1.15% (estimate)
=================================== ====================== ======================

Our own scripts passed but for the margin check: one pin reads 304.6 ps at
SS against the flow's own 300 ps target, inside the libraries' 320 ps. Its
driver is SLVT already, so the slew stage could not help it, and it is
listed as ``pfe_margin_slew``. The clock-pin slew at TT is 59.9 ps on a
queue entry leaf, within the limit but with no margin, which the first ECO
then lost.

The first ECO
-------------

The first ECO (998f25d) took 48 minutes: 15 cells added, 11 removed, 27
resized (5 slew swaps and 6 setup swaps among them), 11 moved, and no
router marker after its full reroute. Sign-off failed on one item::

   fail slew/func/TT: 60.301 ps (at most 60), u_queue/entries_n[253]$_DFF_P_/CLK; 3 of 11224 pins over
   SIGNOFF FAIL pfe_eco1 (not signed off): 27 passed; failed: clocks; open: goals

Its setup is +13.9 ps, hold +9.3 ps at FF and the port register skew 17.6
ps. The reroute of every clock net put three clock pins of one queue entry
leaf 0.4 ps past the 60 ps that sign-off allows at TT. The tree stage sizes
leaves for 75 ps at SS on estimated wires, and the base came out at 59.9
ps, so any reroute can tip it over. Our clock comparison failed on 50 of
11,240 sinks (moved by -1.13 to -1.76 ps, against 7,031 in run 12), and
the goal on rerouted nets stays open (38,930 nets). Both come from the full
reroute and are listed in ``signoff/pending``.

The second ECO, three builds
----------------------------

Each build ran on run 13's first ECO at 11 threads, in about 45 minutes.

The first (998f25d) placed each term's NAND2x1, NOR4 and OAI22 gates at the
middle of the four flip flops, between the lanes. It came to 350 cells and
missed setup by 70.8 ps at the flops' D pins, on the page flag paths::

   11   28.3   96.5   81.4 1051.8 v eco2_cell_1/Y (INVx4_ASAP7_75t_L)
    1    0.5   59.2   35.8 1087.6 ^ eco2_cell_63/Y (OAI22xp5_ASAP7_75t_L)
    1    1.6   45.5   23.0 1110.6 v eco2_cell_71/Y (NOR4xp25_ASAP7_75t_SL)
    4   42.9  463.5  201.8 1312.4 ^ eco2_cell_73/Y (NAND2x1_ASAP7_75t_SL)
    1    6.2   52.0   61.0 1373.3 ^ hold7974/Y (BUFx2_ASAP7_75t_SL)
                52.0    0.0 1373.3 ^ g_lane[1].u_lane/flip_n[1]$_DFF_P_/D

The edge 1 flags leave the splitter about 460 ps after the clock at SS, and
the repair before routing saw the new nets as wires of no length, so it did
not size the NAND2 for its 42.9 fF. Four sign gates on a slot's equality net
also left its INVx1 driver over the slew target. The second build
(adcfbce) kept the gates by the first lane's column select flops, drove the
four flops through a BUFx12f and made the equality drivers INVx3. Its flag
paths read -83.4 ps after routing, and the threshold swaps, held to 45 cells
by the ECO budget, took them to +11.6 ps: 320 cells added and 30 resized,
11 moved. Its sign-off, stopped after 16 of its checks to start the third
build, failed two::

   fail SS: 180 of 65850 loaded nets have no or partial parasitics (unrouted or open?): g_lane\[0\].u_lane/g_term\[0\].u_term/value\[6\], ...
   fail slew/func/SS: 1 pins over; worst g_lane[0].u_lane/g_term[0].u_term/signed_compare_n$_DFF_P_/SI 0.3298 ns (at most 0.32)

The 180 nets were the nets of the 44 new flip flops. Their names were built
with plain brackets, where every other name in the database has escaped
ones, and the extraction's name map then missed their pins. The sign flop
had been chained behind a column select flop of its term, whose output also
drives the operand multiplexer. The third build (633a9bf) names the flops
from their operand flop's own name and chains the sign flop behind a bound
flop.

The third build came to 321 cells added and 28 resized, 11 moved, with
hold at +9.3 ps at FF, but it was worse than the second::

   Slew swaps: 8, drivers still over the target: 4
   Pins over 300 ps: 17, worst 367.2 ps at g_lane[0].u_lane/g_term[0].u_term/signed_compare_n$_DFF_P_/SI
   Round 1: 48 endpoints under 12 ps, 46 cells swapped
   After the swaps: setup -23.0 ps in the functional mode against a target of 12 ps, 46 cells swapped

The sign flops stood in the die's south-west corner (``g_term[10]``'s at
3.4, 2.2 um). Since adcfbce each sign flop and its OR2 were placed by the
middle of their loads while the NAND2 that they feed still stood at the
origin, so the second and third builds both carried this, and their SI
slew came from the wire back to the bound or column select flop. The
placement order is mended at 08b4c46, which was not built. No sign-off ran
on the third build.

What stays open
---------------

- The first ECO misses clock-pin slew at TT by 0.3 ps on 3 pins. The tree
  stage needs a tighter leaf target, so that the base leaves margin for the
  reroute of an ECO. That is a new base layout.
- The second ECO has no signed-off revision. Its next build is 08b4c46's.
  The flag paths into the new flops read -70.8 and -83.4 ps before swaps in
  the first two builds, and the 400-cell limit leaves about 45 swaps, so
  that path may still need the flags from an earlier point of the splitter.
- Our own margin check fails on the base (one pin at 304.6 ps against 300
  ps), and our clock comparison on the first ECO (50 sinks).
- Not run: sign-off of the third second-ECO build, DRC draws beyond one per
  sign-off run, the hand-off views (``make views``) of these databases, and
  a clean-checkout ``make signoff``. CI passed at 9429985 in 14.3 minutes
  (lowest priority, beside an ECO build).
