Colac-PFE implementation plan
=============================

Colac-PFE is the predicate filter engine of a computational-storage SSD
controller. One engine is fed by all sixteen flash channels. Pages arrive
LDPC-corrected on a 256-bit page port, each record is judged against a
predicate program, and the qualifying records leave on a 256-bit host port with
their dictionary-coded columns expanded. The block is closed flat in ASAP7 at
1.125 GHz and then takes two functional ECOs on its routed database. What is
seen at the ports is specified in the interface specification, and the units,
pipeline edges and reset handshake in the microarchitecture note.

Targets
-------

========================== ==========================================================
Item                       Target
========================== ==========================================================
Core clock                 1.125 GHz (889 ps), setup uncertainty 27 ps
Host clock                 1.0 GHz, asynchronous, setup uncertainty 30 ps
Scan shift                 100 MHz on both clocks
Hold uncertainty           8 ps
Corners                    setup at SS (0.63 V, 100 C) with 5% OCV; hold at SS and FF
Page port budget           400 ps outside the block, input and output
Host port budget           500 ps outside the block, input and output
Outline                    rectangle at 1.6:1, starting utilization 46%
Pins                       page port and ``clk_core`` west, host port and ``clk_host`` east
Signal layers              M1 to M7, one third of M7 tracks left to the top
Power layers               M8 and M9
SLVT share                 at most 25% of cells
Static IR drop             3% per rail, with 2.5 mW per dictionary SRAM and 3 mW per FIFO macro
Latency                    page beat to host FIFO write in at most 10 core cycles
Throughput                 one page beat per core cycle under the throughput condition
Size                       about 50,000 cells and 12 SRAM macros
========================== ==========================================================

Units
-----

=========================== ============================================================
Module                      Contents
=========================== ============================================================
``pfe_page_in``             two-entry skid buffer, ``page_tready`` from a flop
``pfe_splitter``            packet decode, schema and offsets, field extraction, trailers
``pfe_lane`` (x4)           ``TERMS`` ``pfe_term`` comparators, four products, program copy
``pfe_compactor``           qualify count, prefix sum, tail, free count, stall
``pfe_record_queue``        eight 266-bit entries with four write ports
``pfe_dict_decoder``        eight ``pfe_dict_ram`` (``fakeram7_256x32``), raw bypass
``pfe_host_fifo``           four ``pfe_fifo_ram`` (``fakeregfile_128x64``), Gray pointers, host port
``pfe_status``              counters for the status reply
``pfe_clock_gate``          ICG wrapper
``pfe_sync``                two-flop synchronizer
``pfe_reset_sync``          reset synchronizer and port enable
=========================== ============================================================

The RTL is one module per file in ``rtl/``. The kit's simulation models of the
two macros can't be used (the SRAM model ORs each write into the old contents,
and the register-file model has one clock), so ``models/`` holds behavioural
models with the Liberty pin names, and every simulation uses them.

Clocks and crossings
--------------------

``clk_core`` enters on the west edge and clocks everything up to the write
side of the host FIFO. ``clk_host`` enters on the east edge and clocks the FIFO
read side, the read pointer, the write-pointer synchronizer and the host output
register. The only crossings are:

- the FIFO macros themselves (written in ``clk_core``, read in ``clk_host``);
- the 8-bit Gray write and read pointers, each through ``pfe_sync``;
- the last-flag column, read only at rows that the synchronized write pointer
  shows as written;
- the flush handshake (``core_busy``, ``flush_request``, ``flush_done``), each
  through ``pfe_sync``;
- the two reset inputs, each into its own ``pfe_reset_sync``.

Each crossing is bounded in the SDC by ``set_max_delay -ignore_clock_latency``
of one core period (889 ps) with its hold check removed. A Gray pointer moves
one bit per step, so a bound of one period keeps the skew between its bits
below the synchronizer's sampling interval.

Clock gates sit on the lane stage registers, the lane program copies, the
queue entries and the status counters. Every macro clock pin gets its own leaf
buffer on the register tree, because one macro clock pin loads as much as fifty
flop clock pins and would break the 60 ps clock slew limit on a shared leaf.

Resets
------

Each reset is synchronized in its own domain, in assertion as well as release,
and used synchronously, because no ASAP7 scan flop has an asynchronous reset
and because an asynchronous assertion into the D logic of registers that must
survive the reset (the FIFO pointers, the last flags, the macro write) could
leave them metastable. The raw reset enters only the first stage of its
synchronizer. The port enable, which gates ``page_tready`` or ``host_tvalid``,
is a flop beside the domain's reset flop, and both are loaded from the
synchronizer's output, so a port closes on the edge at which the logic behind
it enters reset. A handshake into a register that survives the reset (the
FIFO read pointer, the open-packet flags) therefore changes only on clock
edges. The page source is reset with ``rst_core_n``, so a core reset ends an
open page packet on both sides and no in-packet state survives it. Reset
lengths, outcomes and the flush handshake are given in the interface
specification and the microarchitecture note. The 32-cycle minimum covers the
three reset stages in each domain, the five-cycle wait on the core side, the
two-cycle settle of ``flush_done`` and the two-flop return, with margin for the
clock ratio.

Scan
----

Full scan with sixteen chains stitched by placement, chains 0 to 14 in
``clk_core`` and chain 15 in ``clk_host``, so no chain changes clock and no
lockup latch is needed. ASAP7's ``SDFHx*`` has only QN, so chains invert.
``scan_en`` is the test enable of every clock gate. Synchronizer flops are left
out of the chains, so no chain ends on a first synchronizer stage.

Timing budget
-------------

At SS the core cycle of 889 ps loses 27 ps of uncertainty, about 50 ps of
clock-to-output and 25 ps of setup, and the remainder is derated by 5%, which
leaves about 745 ps for logic and wire. The macros have only typical views, so
they carry a 10% derate, and their clock-to-output of 218 ps becomes about
240 ps. Figures that rest on these views are estimates.

=============================== ========= =============================================
Path                            Budget    Structure
=============================== ========= =============================================
page input to skid flop         462 ps    port straight into a flop near the west edge
``page_tready`` out             462 ps    flop, one AND with the port enable
host output                     470 ps    flops straight to the east pins
edge 1 to 2 (field extraction)  745 ps    byte select by offsets, wire to the lanes, each term's column select
edge 2 to 3 (terms)             745 ps    32-bit compare, products, thermometer count at the compactor
edge 3 to 4 (queue write)       745 ps    prefix sum, crossbar into eight entries
edge 4 to 5 (SRAM address)      690 ps    head mux into the SRAM pins, 55 ps macro setup
edge 5 to 6 (FIFO write)        450 ps    SRAM output (240 ps) or bypass, mux, FIFO setup
stall to enables                595 ps    at least 150 ps of slack held for ECO 1
=============================== ========= =============================================

Sign-off passes a revision at zero setup slack and at 320 ps of slew. Every
revision is finished to tighter targets, so that the estimates and the next
late change do not take it over the limits:

- Setup at least +10 ps at SS in both modes. That is the delay of one LVT
  inverter stage at SS, held for the typical-only macro views, for the wire
  scale of the estimates, which was fitted on one run, and for a later
  metal-only change, whose rerouted nets load their neighbours. The flow
  works to 12 ps, because its extraction read within 1 ps of sign-off's.
- Slew at most 300 ps on every signal pin at every corner, 20 ps (6%) inside
  the limit, for the same reasons. A driver over the target takes its SLVT
  twin, which keeps the footprint and the wires. A driver that is SLVT
  already needs the next drive strength, whose nets must then be routed
  again on their own, and the margin stage does not do that yet.
- Hold stays positive at SS, TT and FF in both modes, and a swap that lowers
  the worst hold slack is taken back. The SLVT share stays within 25%.

ECO provisions
--------------

- ECO 1 (queue-full rule) changes only ``pfe_compactor``. The base registers the
  qualify count beside the qualify bits and keeps the free count in decoded form,
  so the new compare is two gate levels from registers. The base holds at least
  150 ps of setup slack at SS on every stall-driven enable, and a trial ECO 1
  netlist is timed on the placed base before netlist freeze.
- ECO 2 (signed compare) inverts bit 31 of the operand and of both bounds
  on a range term whose signed bit is set and whose column is raw in the
  record's page, which maps two's complement order onto unsigned order. The
  program packet already carries the signed bit, but the base never reads it,
  so synthesis removes its flop. The ECO adds one sign flop a term in the
  first lane, on the term's own clock leaf and scan chain. It holds the
  complement of signed and not masked equality, loaded through one OR2 from
  the input of the inverter that already drives slot bit 69 and from slot bit
  67. The first lane's gates combine it with the one-hot column select and
  the page's coded flags, which come from the splitter's schema register
  through one buffer a flag, into each term's sign inversion (an OAI22 a pair
  of columns, a NOR4 and a NAND2), and a BUFx12f drives it to the four lanes.
  Every lane holds the same program and the records of one beat come from
  one page, so one inversion serves all four. Each lane registers it at edge
  2 beside its own operands, one flop a term, which drives the term's three
  XOR gates next to it. The edits and their repair added 323 cells and
  resized 3 (run 16), the slew repair after routing added one buffer and
  took the flag buffer of column 3 to BUFx8 (run 17), and the threshold
  swaps took the resized count to 21. The XOR sits
  beside the long 31-bit compare, which bit 31 joins only at its last gate,
  so the base holds 40 ps of setup slack from the bit-31 registers to the
  qualify registers, and a trial ECO 2 is timed on the placed base before
  freeze.
- Spare cells (inverters, NAND2, NOR2, XOR2, AO22 and buffers, inputs tied,
  ``dont_touch``) are spread over the lane bands and the compactor after global
  placement.
- An ECO routes only the nets whose pins it changes, and every other net
  keeps its wiring, so the clock tree and the masks away from the change stay
  as they were. A cell that an edit adds, resizes, moves or removes brings at
  most the signal nets on its pins, five for the largest cell that the edits
  use, so sign-off's count of rerouted nets is bounded by five a changed
  cell. Neighbours that the router moves to make room count against the same
  bound. A clock leaf that gains or loses a flop is routed again, and its
  sinks may move.
- Before routing, the edits judge a changed net's slew on the extraction of
  the revision before, where a new net has no wire at all. The ECO stage
  therefore extracts its routed result and holds every net that it routed
  again to the 300 ps slew target, with a larger driver or a buffer in front
  of the far loads, and routes those nets once more.

Floorplan
---------

Data flows from west to east, and the floorplan follows it. The top sees the
die, so the die is drawn at 1.6:1 and the core is what remains inside a
2.16 um margin for the pins. The first synthesis of the frozen RTL at
``TERMS`` = 11 gives 7,590 um2 of standard cells (buffers and ties aside), and
the macros take 3,932 um2 (8 x 351 plus 4 x 281). At the starting utilization
of 46% the core needs 25,048 um2, so the die height H solves
(1.6 H - 4.32)(H - 4.32) = 25,048, which gives H = 128.63 um. The core height
is rounded up to whole rows (461 rows, 124.47 um) and the core width to the
site grid, which gives a core of 201.74 x 124.47 um in a die of
206.06 x 128.79 um (26,538 um2, 1.600:1).

- The page port and ``clk_core`` are on the west edge, ``page_tdata`` byte 0
  at the north end, so the bytes of lane r at stride 8 enter on the rows
  beside it. The host port and ``clk_host`` are on the east edge.
- Four macro stacks stand west of a 16.2 um host strip. Stack k holds the
  dictionary SRAM of column 2k at the north edge, FIFO slice k in the middle
  and the SRAM of column 2k+1 at the south edge, all with their pins to the
  west. A decoded column pair is exactly one FIFO slice, so decoded data never
  goes back west. A stack is 117.6 um of macro, and with origins on a 2.16 um
  grid that suits both the rows and the M4 tracks it needs a core of
  119.76 um. Below that height the flow moves the FIFO slices into a 2 x 2
  group beside the host strip.
- Each stack has a 7.02 um channel to its west for the raw bypass flops, the
  decode muxes and the hold buffers of the macro inputs. A 0.54 um halo
  surrounds every macro, and a soft blockage covers the first 1.62 um of each
  pin face, so placement keeps the channel mouths open.
- The lanes, the splitter and the page input fill the west part of the core
  and the record queue sits between the lanes and the stacks.

Clock tree
----------

``clk_core`` reaches about 10,900 clock pins, 95% of them behind 80 clock
gates of 8 to 621 registers each, and ``clk_host`` reaches 326. The tree
builder places each gate at a depth of its own, so on the first routed base
the gated branches arrived up to 100 ps apart and the free registers spread
over another 95 ps (190 ps in all at SS). Hold repair then took 7,983 buffers.
We build the tree to a written target instead:

- ``clk_core`` registers within 60 ps of one another at SS after routing, and
  ``clk_host`` registers within 40 ps, with no deliberate skew.
- Clock-pin slew at most 50 ps at TT, against the 60 ps that sign-off allows,
  which is about 75 ps at SS.

The stock tree is built first with clusters of at most 16 sinks and 30 um,
and its wires are estimated on M5. Every leaf whose pins see more than 75 ps
at SS is then given a larger buffer. The target arrival is the one that 99.5%
of the registers of the clock already meet, and every branch whose latest
register is more than 15 ps early is delayed toward it by BUFx2 cells in front
of the highest node whose whole subtree is early, one cell a round, with the
tree timed again after each round. The tree is balanced once more on the
global-route parasitics, because the routed clock nets run on M2 to M6 rather
than on the M5 of the estimate.

Every macro clock pin has its own BUFx8 leaf, fed from the parent of the
nearest free register leaf. A macro whose pin then arrives after the target is
moved up the tree one level at a time, and the balancing delays it again if it
becomes early, so the SRAMs are clocked with the queue entries that feed them.

After the tree, the flops of every scan chain are regrouped by clock leaf, so
that neighbours in a chain share a leaf and most shift paths see no skew.

A few leaves come out of the router far slower than their estimate (68 ps at
SS against 37 ps on one queue entry leaf). After extraction, a tree cell
whose clock loads are over 60 ps at SS gets its SLVT twin, which keeps the
footprint and the wires, and then so does the cell that drives it. A swap is
kept only if the worst hold slack does not fall.

Routing and power
-----------------

Signals route on M2 to M7. One third of the M7 tracks is left to the
controller's channel buses, which pass north to south over the block. We
reserve it as 14 vertical routing blockages, one in every 14.4 um, so that no
region loses its vertical M7 capacity entirely (1,078 of 3,220 tracks).

M8 (horizontal) and M9 (vertical) carry only power, as a mesh fed from the
block's M9 pins. Below them the grid keeps the M1 and M2 rails and the M5 and
M6 straps. M6 and M8 both run horizontally, so M6 reaches M8 through M7
straps, two pairs in the free part of every band period and none inside a
reserved band, with V6 and V7 cuts at a 0.078 um pitch and V8 cuts at
0.114 um, which meet the deck's spacing. Each macro has M5 straps over its M4
supply pins.

The first routed base dropped 3.24% on VDD, worst at the row ends beside the
macro stacks, where a cell lies up to 5.4 um along the thin M1 and M2 rails
from the nearest M5 strap. The grid now has M5 straps at a 2.7 um pitch and M8
straps at 5.4 um, half the stock pitches, and the second M7 pair in each
period. The M5 straps take about 12% of the M5 tracks, where the first base
used 26% of M5 for signals.

The IR limit is 3% of the 0.7 V typical supply, 21 mV per rail. Sign-off
charges each dictionary SRAM 2.5 mW and each FIFO slice 3 mW on top of their
Liberty power at the workload's activity, which puts 12 to 20 mW into each
8.36 um stack. The mesh over the stacks is sized for that total.
