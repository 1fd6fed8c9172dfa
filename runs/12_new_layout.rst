Run 12: the base and both ECO revisions laid out again with the reset, packet, latency and signed-compare repairs
===============================================================================================================

Four faults found after release 1.0 changed the RTL, the second ECO's patch
and the flow, so the base and both ECO revisions were laid out once more from
synthesis. Every figure below is from this run, in a clone of the commits
named, with an empty build folder. Figures that touch the macros rest on their
typical-only views and are estimates. The base stages ran at 12 threads, the
ECO stages at 11 and sign-off at 4, beside the next ECO's build.

What changed
------------

- Resets (design review R4-1). The port enable flops were cleared straight
  from the raw resets, so a reset falling near an edge changed the handshake
  into registers that survive it (the host read pointer, the splitter's
  in-packet flag). The port enable is now a flop beside the domain's reset
  flop, both loaded from the synchronizer's output, and the raw reset reaches
  only the synchronizer's first stage.
- Page packets at a core reset (R4-2). Every core reset now ends an open
  page packet on both sides (the page source is reset with ``rst_core_n``),
  and the in-packet flag that survived a core reset alone is gone.
- Latency behind a dictionary load (R4-3). After the last beat of a load the
  page port stays closed until the skid buffer and the record queue have
  been empty for five cycles. Bursts that the port takes outside the
  throughput condition stay over the target (R4-4, at most 28 cycles).
- Second ECO (R3-1). A signed term on a coded column compares unsigned
  again. The first lane computes each term's sign inversion from its edge 1
  flags and registers it for all four lanes.
- Flow (R4-5). The threshold swap stages compare the true worst hold slack.
  The ECO stage routes every net again, as release 1.0 did.

The first build of the base
---------------------------

Commit 05e24b5 built the base to GDS in 1 hour 28 minutes (23:58 to 01:26):
50,549 cells at synthesis, setup -2.8 ps in the functional mode at
global route, 0 router markers, and after the extracted repair and its full
reroute +10.4 ps of setup and +12.8 ps of hold at FF (flow extraction). The
threshold swap stage took its first round back, because it lowered the worst
hold slack, which the stage now reads as it is. But one scan enable leaf
with 93 SE pins read up to 372.9 ps at SS, over the 320 ps limit, behind a
BUFx16f whose own output read 65 ps::

   Pins over 300 ps: 87, worst 398.2 ps at g_lane[1].u_lane/g_term[8].u_term/low_bound[30]$_DFF_P_/SE
   Net net1121: Pin capacitance 74.38-97.92, Wire capacitance 12.51, Number of loads: 93

Its SPEF showed a chain of 225 resistors through the pins (5.9 kOhm in all),
so the wire through the pins set the slew, and no threshold swap could reach
it. The post-route repair holds the scan enable tree, so nothing had mended
the leaf. From 3549f6a the repair moves every load of a held leaf with a load
above 280 ps behind BUFx12f buffers of its own, at most 24 loads each, before
the reroute. Two more tries were needed: the new nets left the parasitics
inconsistent (``EST-0104`` in ``repair_design``, mended in a862f2c by
estimating again and reading the extraction over them), and one split net
created before the incremental global route got no guides and was left
unrouted (mended in 0bb8fda by splitting inside it).

The base
--------

Commit 0bb8fda rebuilt the base from the post-route repair (02:18 to 02:56).
The repair split two scan enable leaves behind six buffers, added 600 cells
and resized 99, and the reroute left no marker. The slew stage gave 73
drivers their SLVT twin and left no pin over 300 ps, and the threshold swap
stage had nothing to do::

   Scan enable net net1121: 93 loads, 41 above 280 ps, moved behind 4 buffers
   Scan enable net net985: 45 loads, 2 above 280 ps, moved behind 2 buffers
   Slew swaps: 73, drivers still over the target: 0
   After the swaps: setup 13.0 ps in the functional mode against a target of 12 ps, 0 cells swapped

Sign-off of the base passed every check but one::

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.054391 ns (at most 0.04445), u_page_in/g_entry[1].data[207]$_DFF_P_/CLK at 0.3646, mean 0.419; 1 of 545 port registers over
   SIGNOFF FAIL pfe (not signed off): 26 passed; failed: clocks

The register's leaf of the entry 1 gated tree drives 12 sinks and arrives
early. Run 10's base read 13.9 ps there. Mending it needs a delay on that
leaf ahead of routing and one more layout of all three revisions, which did
not fit in this run, so the miss stands in ``signoff/pending``. The clock
skew across ``clk_core`` at SS also rose, from 46.1 to 83.0 ps, within the
check's limit. Our own scripts passed on the base.

The first ECO
-------------

``make eco1`` on the base (02:58 to 03:42) replaced the nine stall flops,
added 14 cells, removed 11, resized 22 and moved 11, routed all 65,076 nets
again without a marker, and then swapped 30 cells toward the setup target::

   Changes from build/pfe/6_final.odb: added 14 removed 11 resized 22 moved 11, of 64984 standard cells
   After the swaps: setup 14.4 ps in the functional mode against a target of 12 ps, 30 cells swapped
   ok    66 cells added or resized, at most 400
   ok    11 instances moved, 0.02% of 64987 standard cells, at most 2%

Sign-off::

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.053224 ns (at most 0.04445), u_page_in/g_entry[1].data[207]$_DFF_P_/CLK at 0.3643, mean 0.4175
   OPEN  goals        6 of 7 items passed
   SIGNOFF FAIL pfe_eco1 (not signed off): 27 passed; failed: clocks; open: goals

The goal on ``nets_rerouted`` reads 37,896 over its bound (38,336 nets
against 440), and our clock comparison found 7,031 sinks moved by more than
1 ps at SS (largest 2.19 ps), both because every net was routed again. Our
other scripts passed, among them the margin check, the scan shift, the
latency run (28 cycles for bursts, 7 behind a load) and the four-state run.

The second ECO
--------------

``make eco2`` on the first ECO (03:42 to 04:33) gave each of the 11 terms
its sign flop and shared inversion flop in the first lane and three XOR gates
in every lane copy. Before its repair the flip paths read -41.9 ps (four
failing), so the repair added or resized 103 cells, and the edits with it
came to 320 added and 23 resized. After the reroute the flow read +12.7 ps
of setup after 127 threshold swaps, but -12.6 ps of hold at FF, and 185 pins
over 300 ps up to 406.4 ps (at ``g_lane[0].u_lane/g_term[3].u_term/equality``
D). The slew swaps were taken back, because they lowered the negative hold
slack further, and the change count then stopped the stage::

   The slew swaps lowered the worst hold slack from -12.6 to -12.6 ps and were taken back
   After the swaps: setup 12.7 ps in the functional mode against a target of 12 ps, 127 cells swapped
   FAIL  450 cells added or resized, at most 400

So the second ECO has no database in this run. Three things are to be
mended in the next one: the hold of the new paths into the shared inversion
flops after routing, the load that the edits add to the first lane's
column select, tag and slot nets (the equality flop's D pin), and the
threshold swaps, which count against the 400-cell limit of an ECO and should
stop short of it. The edits themselves were run on the new base's placed
database before the layout and found equivalent to the patched RTL::

   PASS  equiv        6 of 6 items passed, 72 s


Before and after
----------------

================================ ================== ==================
Figure (sign-off, base)          Run 10 (21d58c8)   Run 12 (0bb8fda)
================================ ================== ==================
Setup WNS at SS, functional      +13.8 ps           +13.0 ps
Hold WNS at FF                   +8.5 ps            +13.2 ps
Clock skew across clk_core, SS   46.1 ps            83.0 ps
Page port register skew, SS      13.9 ps            54.4 ps (over)
Worst slew at SS                 303.2 ps           300.0 ps
SLVT cells                       1,224              975
Latency behind a dictionary load 64 cycles          7 cycles
================================ ================== ==================

What failed or was not run
--------------------------

- The base misses the page port register skew at SS (above). Every ECO
  revision keeps the base's clock tree, so it carries the same miss.
- The second ECO stopped over the 400-cell limit, with a hold miss after its
  reroute, and was not signed off.
- Each revision had one DRC draw (a fifth of the windows).
- The first ECO routes every net again, so its goal on ``nets_rerouted`` and
  our clock sink comparison fail, as in release 1.0.
- ``--record`` wrote the figures of the base and the first ECO into the
  clone's ``runs/signoff.csv``; neither is signed off, so the committed table
  keeps the figures of the last signed-off runs.
- Metastability at a reset is not simulated; the bench holds the port rule
  that results.
