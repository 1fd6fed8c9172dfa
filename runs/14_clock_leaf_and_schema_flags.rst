Run 14: clock leaf thresholds for the first ECO, and the schema flags for the second
====================================================================================

Run 13 left the base signed off, the first ECO 0.3 ps over the clock-pin slew
limit at TT on 3 pins, and no second ECO that met timing. This run found the
cause of both, gave the base a last stage on its clock leaves, rebuilt it from
its fill and extraction stage in a clone holding run 13's build folder
(stages 1 to 7 unchanged by content), and built both ECO revisions on it.
Figures that touch the macros rest on their typical-only views and are
estimates. The base stages ran at 8 threads, the ECO stages at 11 and
sign-off at 4 (8 for the second ECO).

The clock-pin slew
------------------

All three pins over the limit in run 13's first ECO hang on one queue entry
leaf. Its routed wire is far slower than the tree stage estimated, so the
leaf was never given a larger buffer::

   leaf (BUFx8)                          estimated at CTS   routed, SS   routed, TT
   clknet_leaf_9_u_queue/entry_clk[0]    36.7 ps            68.1 ps      59.9 ps
   clknet_leaf_9_u_queue/entry_clk[7]    39.4 ps            60.4 ps
   clknet_leaf_7_u_queue/entry_clk[1]    43.7 ps            43.8 ps

Every other leaf read within a few picoseconds of its estimate (median ratio
0.98), and the buffer's own output edge is 43 ps at SS, so the extra slew is
in the wire to the far flops. No tighter leaf target at the tree stage would
have picked this leaf. The base now ends with ``flow/scripts/8_clock_slew.tcl``
(c6fc723): a tree cell whose clock loads pass 60 ps at SS on the extracted
wires gets its SLVT twin, which keeps the footprint and the wires, and a leaf
still over the target then gives its driver the twin as well. Each swap is
kept only if the worst hold slack does not fall::

   clkbuf_leaf_9_u_queue\/entry_clk[7]: BUFx8_ASAP7_75t_SL
   clkbuf_leaf_9_u_queue\/entry_clk[0]: BUFx8_ASAP7_75t_SL
   clkbuf_1_1__f_u_queue\/entry_clk[0]: BUFx12_ASAP7_75t_SL
   Clock swaps: 3, functional setup at SS 12.1 to 12.1 ps, hold 9.0 ps

The leaf's own twin took its worst pin from 68.1 to 64.2 ps at SS. The
driver's twin added only 0.1 ps, and it moved the three leaves below it about
6 ps earlier, so it cost more skew than it gained slew (below). The
driver step should go in the next layout of the base.

The base
--------

The base ran from the fill and extraction stage to GDS in 18 minutes (11:37
to 11:55) at c6fc723. Sign-off passed::

   SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ====================== ======================
Base, sign-off                      run 13 (d2a769c)       run 14 (c6fc723)
=================================== ====================== ======================
clock-pin slew, TT                  59.9 ps                57.9 ps
``clk_core`` skew, SS               48.4 ps                61.7 ps
page port register skew, SS         17.5 ps                17.6 ps
setup, func, SS                     +12.1 ps               +12.1 ps
hold, FF                            +9.0 ps                +9.0 ps
SLVT cells                          1,011                  1,014
=================================== ====================== ======================

The skew rose because the three swapped cells clock about 30 registers
earlier. The flow's extraction read the spread of the ``clk_core`` flops as
65.5 ps as built, 59.6 ps with the driver taken back to LVT, and 51.3 ps with
all three back, so the base is now over the plan's 60 ps skew target by
1.7 ps at sign-off. Setup and hold did not change. Our own scripts pass but
for the slew margin check, on the same pin as in run 13 (304.6 ps against
the flow's 300 ps target, ``pfe_margin_slew``).

The first ECO
-------------

The first ECO (edits as in run 13, patch text of da4ccb2) ran on the new
base in 55 minutes and changed the same cells: 15 added, 27 resized, 11
removed, 11 moved, setup +13.9 ps, hold +9.3 ps at FF. Its clock-pin slew is
58.3 ps at TT, so the reroute of every clock net added 0.4 ps, as in run 13,
and now stays under the limit. The first sign-off ended::

   fail pending/slew/func/TT: nothing fails under the pending row pfe_eco1:clocks:slew/func/TT: remove the row
   SIGNOFF FAIL pfe_eco1 (not signed off): 27 passed; failed: clocks; open: goals

The rows went, and sign-off ran again::

   SIGNOFF OPEN pfe_eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Our other scripts pass on it. Our clock comparison
fails on 3,565 of 11,240 sinks that moved by more than 1 ps at SS (-5.6 to
+2.2 ps), against 50 in run 13, and the goal on rerouted nets reads 38,610
over, both from the full reroute.

The second ECO
--------------

Run 13's builds missed setup on the paths from the page flags into the
lanes' flip flops. The fourth build of that edit script (08b4c46, on run 13's
first ECO, 7 threads) showed why::

   1041.6 ^ u_splitter/_10659_/Y (AND2x2_ASAP7_75t_L)
   1144.4 v eco2_cell_11/Y (INVx4_ASAP7_75t_L)        11 loads, 29.7 fF
   1205.1 ^ eco2_cell_474/Y (OAI22xp5_ASAP7_75t_L)
   1242.2 v eco2_cell_478/Y (NOR4xp25_ASAP7_75t_L)
   1276.1 ^ eco2_cell_481/Y (NAND2x2_ASAP7_75t_L)
   1327.7 ^ hold7952/Y (BUFx2_ASAP7_75t_L)
   1367.3 ^ eco2_cell_482/Y (BUFx12f_ASAP7_75t_L)
   1404.3 ^ g_lane[3].u_lane/flip_n[10]$_DFF_P_/D     slack -117.9

The flags came from the edge 1 tag logic, 529 ps after a clock that itself
arrives 75 ps later than the lane flops' clock. It ended at -31.6 ps when
the swap budget ran out. For a page data beat at edge 1, the splitter's
schema register holds exactly the flags that the tag carries, and the sign
inversion only acts on records, so the patch now sends ``schema_flags`` to
the lanes as ``page_flags``, and the edit script takes each flag's
complement from the schema flop's QN pin through a BUFx4 (5f1a090). The
second ECO's bench passed on the new patch (16 of 16), and sign-off's
equivalence check passed on both builds below (6 of 6).

Built on run 14's first ECO at 5f1a090, the flag paths met setup after
routing (+8.2 ps), and 13 threshold swaps took the revision to +14.3 ps,
with 366 cells added or resized and 11 moved. But each BUFx4 had been placed
by its loads, so the schema flops' SDFHx1 outputs drove the wire to the
first lane, and 4 of them stayed over the slew target with SLVT::

   Pins over 300 ps: 9, worst 322.7 ps at eco2_cell_3/A

Each buffer now stands beside its flop (114fce6). Built so on the same first
ECO at 11 threads (13:52 to 14:37), the revision met the slew target with 6
threshold swaps, read +7.2 ps of setup before its setup swaps and +15.1 ps
after 27 of them, 371 cells added or resized (324 added, 47 resized) and 11
moved. Sign-off, at 8 threads::

   SIGNOFF OPEN pfe_eco2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   fail eco_nets_rerouted_excess: 38828 (at most 0)

===================================== ===================== =====================
Second ECO                            run 13 (633a9bf)      run 14 (114fce6)
===================================== ===================== =====================
setup, func, SS                       -23.0 ps (flow)       +15.1 ps (sign-off)
hold, FF                              +9.3 ps (flow)        +9.6 ps (sign-off)
worst signal slew, SS                 367.2 ps (flow)       299.5 ps (sign-off)
clock-pin slew, TT                    not signed off        59.3 ps
cells added or resized, moved         349, 11               371, 11
equivalence with the patched RTL      not checked           pass
===================================== ===================== =====================

Our own scripts pass on it but for the clock comparison: 4,045 of the first
ECO's 11,240 sinks moved by more than 1 ps at SS (-2.0 to +7.5 ps). Its
clock-pin slew at TT, 59.3 ps, is 1.4 ps above the base's, from the reroute
and the 55 flops that the ECO hangs on existing leaves, so the base's margin
is nearly used.

What stays open
---------------

- Neither ECO revision is signed off: each meets every sign-off check but
  our goal that an ECO reroute at most five nets a changed cell (38,610 and
  38,828 over), and our clock comparison (3,565 and 4,045 sinks beyond
  1 ps). Both come from the ECO stage's reroute of every net.
- The base's ``clk_core`` skew (61.7 ps at SS, 60.7 ps on the ECO revisions)
  is over the plan's 60 ps target, from the clock swaps. The driver step of
  the clock slew stage gains 0.1 ps and costs about 6 ps of skew, so the
  next layout of the base should drop it. The clock-pin slew margin at TT is
  0.7 ps on the final revision, and the plan's own 50 ps target at TT is
  missed on every revision (57.9 to 59.3 ps), as in run 13.
- Our slew margin check still fails on the base (304.6 ps against the
  flow's 300 ps target, ``pfe_margin_slew``).

Not run
-------

- A clean-checkout ``make signoff``. The second ECO was built with
  ``make -o build/eco1/6_final.odb eco2``, so the first ECO stands at the
  edit script of c6fc723, which 5f1a090 and 114fce6 change only in the
  second ECO's procedure. A clone of b52bafa, with run 14's base folder and
  an empty first ECO folder, then ran ``make eco1`` at 11 threads (15:13 to
  16:01): its netlist and DEF are the same to the byte as run 14's first ECO
  (``6_final.v`` c358e05d..., ``6_final.def`` 16513e8f...).
- DRC draws beyond the one of each sign-off run, but for two more on the
  second ECO (``--only drc --seed 31`` and ``32``), which passed (600 and
  622 s at 4 threads).
- Sign-off of the 08b4c46 trial and of the 5f1a090 build, whose netlist
  passed sign-off's equivalence check alone.

CI (``.ci/run`` with an empty home folder) passed on a clean clone of
114fce6 in 11.2 minutes at the lowest priority beside the second ECO's
build. ``make views`` at 4 threads (14:58 to 15:25) wrote the hand-off views
of all three revisions, and each passed its check against its own flat
timing at SS, TT and FF. The check then failed, as it must, on the model with
one arc moved (24.93 ps) and on the abstract with an M7 obstruction across
the reserved bands.
