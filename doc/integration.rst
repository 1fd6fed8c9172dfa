Colac-PFE integration notes
===========================

Colac-PFE is handed to the controller top as a hard block of
206.06 x 128.79 um, drawn at 1.6:1. It routes its signals on M1 to M7 and
leaves one third of the M7 tracks to the top, in vertical bands that the
controller's channel buses use to pass over it. M8 and M9 carry only its
supply mesh, which is fed from its M9 pins. The page port and ``clk_core``
are on the west edge and the host port and ``clk_host`` on the east edge.
The block is closed flat in ASAP7 at 889 ps on ``clk_core`` and 1000 ps on
``clk_host``. There are three revisions: the base and the two ECO
revisions, each a routed database. The base and the first ECO of run 16
and the second ECO of run 17 pass sign-off. The second ECO revision is the
final one.

Hand-off views
--------------

``make views`` writes the views of each revision into ``views/`` in its
build folder and checks them. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``pfe.gds``
     - layout, in which both macros are empty cells because the platform has no layout for them
   * - ``pfe.lef``
     - abstract with the pins, the M9 supply pins and the block's own shapes as obstructions
   * - ``pfe_SS.lib``, ``pfe_TT.lib``, ``pfe_FF.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``pfe.v``
     - final netlist
   * - ``pfe_SS.spef``, ``pfe_TT.spef``, ``pfe_FF.spef``
     - parasitics, the same extraction in all three, because ASAP7 has one set of extraction rules
   * - ``pfe_func.sdc``, ``pfe_scan_shift.sdc``
     - the block's own constraints in functional mode and in scan shift

The timing models are written one corner a session, because with several
corners loaded the fast model takes the slow clock-to-output (on the routed
base of run 02, 494 ps for ``page_tready`` at FF, where flat timing gives
287 ps). Note the following when they are used:

- The models carry the functional and the shift arcs. They are written from
  the constraints without a mode, which leaves ``scan_en`` free.
- No input has a driving cell while a model is written, because the model
  would count that cell into every arc of the port and the top adds its own
  driver again. On the routed base of run 02 at SS, the constraints' BUFx2 on
  the clocks moved the clock-to-output arcs by 75 ps on ``clk_core`` and
  44 ps on ``clk_host``, and the one on each data input made its hold arcs
  4 to 16 ps optimistic (the most on ``scan_en``).
- The checks and clock-to-output arcs count from the block's own clock tree,
  whose insertion delay is given as the clock tree path arcs of ``clk_core``
  and ``clk_host``. The top must therefore time the block with propagated
  clocks, and its tree must allow for that insertion.
- The arcs carry no derate and no uncertainty, so the block's own share of
  the 5% variation is not in them. The top must add 5% of the block's clock
  insertion and of the block's part of each port path.
- The constraint files keep the block's port budgets, which count from the
  register nearest the mean clock arrival (a ``-reference_pin`` inside the
  block). They are written with all three corners loaded, so that register is
  the nearest one at every corner.

The check reads the abstract and each timing model on a test top that
registers eight ports with flops (``tests/cases/views_top.v``) and compares
24 arcs with the block's own flat timing on the final database and SPEF at
the same corner. It fails on a difference above 2 ps. It also holds every
pin of the abstract to the layout, the timing model and the netlist, and
fails on any obstruction in the reserved M7 bands beyond the block's own
shapes there. ``make views`` then runs it on a model with one arc moved by
25 ps and on an abstract with an M7 obstruction across the block, and both
must fail.

Pins
----

Pins are placed by the floorplan script, spread evenly over the core height
(y = 2.16 to 126.63 um) on their layer's track grid. Each pin is 0.192 um
deep and one wire wide. M4 has a 0.048 um pitch and 0.024 um wires, and M6 a
0.064 um pitch and 0.032 um wires. The exact shapes are in ``pfe.lef``.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 44

   * - Pins, from north to south
     - Edge
     - Layer
     - Placement (centre y)
   * - ``page_tdata[0]`` to ``[127]``, ``page_tvalid``, ``page_tlast``,
       ``page_tready``, ``clk_core``, ``rst_core_n``, ``scan_en``,
       ``page_tdata[128]`` to ``[255]``
     - west
     - M4
     - about 0.475 um apart, ``page_tdata[0]`` at 126.396 um, ``clk_core`` at 64.140 um
   * - ``host_tdata[0]`` to ``[127]``, ``host_tvalid``, ``host_tlast``,
       ``host_tready``, ``clk_host``, ``rst_host_n``,
       ``host_tdata[128]`` to ``[255]``
     - east
     - M4
     - about 0.477 um apart, ``host_tdata[0]`` at 126.396 um, ``clk_host`` at 63.900 um
   * - ``scan_in[c]``, ``scan_out[c]`` for chains 0 to 14
     - west
     - M6
     - beside the rows of chain c, in the c-th of 15 equal bands from the north
   * - ``scan_in[15]``, ``scan_out[15]``
     - east
     - M6
     - at mid-height, 64.848 and 63.888 um

Byte 0 of ``page_tdata`` is at the north end, so the bytes of lane r at
stride 8 enter beside lane r, and the host port repeats that order on the
east edge.

Reserved M7 bands
-----------------

The M7 tracks have a 0.064 um pitch from an offset of 0.016 um, which gives
3,220 tracks across the die. The floorplan divides them into
round(206.06 / 14.4) = 14 periods of 230 tracks (14.72 um) and reserves 77
tracks (4.928 um) in the middle of each, 1,078 tracks or 33.5%. Each band
runs the full die height, from y = 0 to 128.79 um.

====== ==================== ====== ====================
Band   x (um)               Band   x (um)
====== ==================== ====== ====================
0      4.848 to 9.776       7      107.888 to 112.816
1      19.568 to 24.496     8      122.608 to 127.536
2      34.288 to 39.216     9      137.328 to 142.256
3      49.008 to 53.936     10     152.048 to 156.976
4      63.728 to 68.656     11     166.768 to 171.696
5      78.448 to 83.376     12     181.488 to 186.416
6      93.168 to 98.096     13     196.208 to 201.136
====== ==================== ====== ====================

The layout keeps these bands as M7 routing obstructions. They are removed
before the abstract is written, because the abstract writer would turn them
into obstructions that close the bands to the top. The block's M7 power
straps stand in pairs at a third and two thirds of each free part, so every
via stack from M6 to M8 is outside the bands.

Supply
------

The block's supply pins are its M9 straps, 13 pairs of 1.6 um straps that
run from y = 2.151 to 126.639 um at a pitch of 14.72 um:

- VSS at x = 12.84 + 14.72 k um, for k = 0 to 12
- VDD at x = 15.44 + 14.72 k um, for k = 0 to 12

The top joins its own grid to them. Below them, the M8 mesh belongs to the
block and is an obstruction in the abstract: 23 pairs of horizontal 1.6 um
straps at a pitch of 5.4 um, VSS at y = 3.36 + 5.4 k um and VDD at
5.96 + 5.4 k um, from x = 3.04 to 195.52 um.

The specification allows a static drop of 3% per rail (21 mV of the 0.7 V
typical supply) for the block and the top together, because the top's drop
to the M9 pins adds to the block's own. Sign-off measures the block's share
with every M9 strap held at the supply, and charges each dictionary SRAM
2.5 mW and each FIFO macro 3 mW on top of their Liberty power. The figures
below are from the signed-off base of runs 14 and 16 and are estimates, because the
macro power rests on typical-only views. The top may use what is left.

====== ====================================== ======================================
Rail   Block's drop, runs 14 and 16           Left for the top
====== ====================================== ======================================
VDD    0.88% (6.2 mV)                         2.12% (14.8 mV)
VSS    1.15% (8.1 mV)                         1.85% (12.9 mV)
====== ====================================== ======================================

Clocks and resets
-----------------

============ ====== ============ =========== =======================================
Clock        Edge   Functional   Scan shift  Uncertainty in the block's constraints
============ ====== ============ =========== =======================================
``clk_core`` west   889 ps       10 ns       27 ps setup, 8 ps hold
``clk_host`` east   1000 ps      10 ns       30 ps setup, 8 ps hold
============ ====== ============ =========== =======================================

The two clocks are asynchronous. Inside the block they cross only through the
host FIFO, whose macros are written in ``clk_core`` and read in ``clk_host``,
with Gray pointers and a flush handshake through two-flop synchronizers.

Both resets are active low and asserted asynchronously, and each is
synchronized in its own domain, in assertion as well as release. Both clocks
must be running while either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum length
     - What the ports show
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles
     - ``page_tready`` falls on the third ``clk_core`` edge after assertion
       (the fourth at most) and is high again by the fifth edge after
       release. The page source is reset with ``rst_core_n`` and drops a
       packet that was open.
   * - ``rst_host_n``
     - 32 ``clk_host`` cycles
     - ``host_tvalid`` falls on the third ``clk_host`` edge after assertion
       (the fourth at most) and stays low for at least 16 host cycles after
       release. An open host packet is discarded up to its last beat.
   * - both together
     - 32 ``clk_host`` cycles
     - This is the power-up reset, with both asserted at once. The host FIFO
       is emptied and both ports start at a packet boundary.

The resets act alone when one is released at least 32 host cycles before the
other is asserted, and between the two cases either outcome may be seen.

Clock insertion
---------------

The top balances its own tree against the block's insertion delay, and the
port budgets count from it. The table gives the late arrival at every
register and macro clock pin, from the clock port, with the extracted
parasitics of the flow at each corner (``tools/clock_report.tcl``). An ECO
keeps the tree's cells and places and the wires of every clock net whose
sinks it leaves alone. A leaf that gains or loses a flop is routed again:
in run 16's first ECO, 16 sinks on the two leaves that lost stall flops
moved by up to 3.7 ps, and every other sink by less than 1 ps. In run
17's second ECO, 50 sinks on nine leaves of the first lane that take the new
flops moved by up to 3.3 ps, and every other sink by at most 1.0 ps. Our
own checks compare every sink with the revision
before at SS and fail on one that moved by more than 1 ps, other than the
flops that the ECO adds or removes, and that miss is open for both ECO
revisions.

.. include:: clock_insertion.inc

Scan
----

Sixteen chains shift while ``scan_en`` is high, with both clocks at 10 ns. The
chain flops have only an inverting output, so a chain may invert its data.
``scan_en`` is also the test enable of every clock gate and must be low in
functional operation. Its tree is buffered inside the block, and its delay
from the port and worst slew are given under Clock insertion. Exact lengths are taken from the final netlist of each
revision. ECO 2 adds five flops a term (55 at ``TERMS`` = 11), and these join
existing chains, so its lengths differ from the base.

.. list-table::
   :header-rows: 1
   :widths: 10 12 28 8 16 26

   * - Chains
     - Clock
     - Ports
     - Edge
     - Length, planned
     - Length, final netlist
   * - 0 to 14
     - ``clk_core``
     - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - west
     - about 727 each
     - 727 or 728 on the base, 718 to 739 after ECO 2 (runs 14 and 16)
   * - 15
     - ``clk_host``
     - ``scan_in[15]``, ``scan_out[15]``
     - east
     - about 320
     - 319 on the base and after ECO 2 (runs 14 and 16)

Latency and throughput
----------------------

The page port accepts a beat in every core cycle in which ``page_tvalid`` and
``host_tready`` are high and the throughput condition holds: in any five
consecutive core cycles, the beats accepted produce at most four host beats
(records, trailers and replies). Outside that condition ``page_tready`` falls
and no beat is lost. The interface specification (Throughput) gives what the
port does during and after a dictionary load. The host port sends at most one
beat per host cycle.

Under the throughput condition, every record is written into the host FIFO at
most 10 core cycles after the edge that accepted its page beat, and every
trailer at most 10 core cycles after the page's last beat. A burst that the
port takes outside the condition waits in the eight-entry record queue, and
its records are written within 28 core cycles. The controller's page
completion tracker must allow 28 cycles for pages that can exceed the
condition. The interface specification (Latency) gives the edges from a FIFO
write to ``host_tvalid``.

================================ ============ ============================
Figure                           Target       Testbench, base (bd2ad24)
================================ ============ ============================
Latency, throughput condition    10 cycles    10 cycles
Latency, bursts beyond it        10 cycles    28 cycles (miss)
Latency, workload maximum        10 cycles    10 cycles
Page beats per 1000 core cycles  1000         1000
Same, 20% random selectivity                  978.4
================================ ============ ============================

Revisions
---------

Each ECO is applied to the routed database of the revision before it, so
ECO 2 includes ECO 1. An ECO adds or resizes at most 400 cells and moves at
most 2% of the instances, and the SRAM placement and clock tree stay fixed.
The outline, pins, M7 bands and supply grid are therefore the same in all
three revisions, while the netlist, SPEF, timing models and constraints are
written from each revision's own database.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Revision
     - Change
     - Seen at the ports
   * - base
     - The queue stalls the lanes whenever fewer than four entries are free.
     - Bit 69 of a term slot is stored with no effect.
   * - ECO 1
     - Queue-full rule in ``pfe_compactor``. The lanes stall only when this
       cycle's qualifying records outnumber the free entries, and the stall
       copies are removed.
     - ``page_tready`` falls less often when records qualify at random.
       Packet formats, latency and the throughput condition are unchanged.
   * - ECO 2
     - Signed compare in ``pfe_term``. Bit 69 of a term slot makes the range
       compare two's complement on a raw column. The first lane holds the bit
       and computes each term's sign inversion, and every lane registers it
       beside its operands, five flops a term.
     - A range term with the bit set compares as two's complement when its
       column is raw in the record's page. Masked equality is unchanged, and
       a coded column compares its zero-extended code unsigned whatever the
       bit.

Estimates
---------

The dictionary SRAMs (``fakeram7_256x32``) and the FIFO macros
(``fakeregfile_128x64``) have a typical view only, which the block's sign-off
uses at every corner with a 10% derate. Figures that rest on these views are
estimates:

- the block's internal timing through the macros, at every corner
- the static IR drop, which charges the macros their typical Liberty power

Of the port arcs in the timing models, only those of ``host_tready`` can rest
on these views, because ``host_tready`` also reaches the read enables of the
FIFO macros. On the routed base of run 02 both of its arcs end at flops, with
a macro read enable 26 ps behind the binding hold check. The other page and
host port arcs start or end at flops and do not depend on the macro views.
