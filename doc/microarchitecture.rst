Colac-PFE microarchitecture
===========================

This note gives the units of the block, the signals between them and the
cycle at which each is registered. What is seen at the ports is in the
interface specification. Edges are counted in ``clk_core`` from the edge that
accepts a page beat.

Pipeline
--------

===== ====================== ==============================================================
Edge  Register               Contents
===== ====================== ==============================================================
0     ``pfe_page_in``        two-entry skid buffer of 258 bits (data, last)
1     ``pfe_splitter``       the beat, its packet state, and the schema loaded from a header
2     ``pfe_lane`` input     eight 32-bit columns, the 10-bit tag and each term's operand, per lane
3     ``pfe_lane`` output    columns and tag per lane; qualify bits and count in ``pfe_compactor``
4     ``pfe_record_queue``   entries written at tail + prefix sum, tail and free count updated
5     SRAM input, bypass     head codes into the dictionary SRAMs, raw columns and tag into bypass flops
6     FIFO macro             SRAM output or bypass into the FIFO slice, last flag into the flag column
===== ====================== ==============================================================

Every register from edge 0 to edge 3 moves when ``advance`` is high.
``advance`` is the inverse of the registered stall, taken from copies of the
stall flop in ``pfe_compactor``.

Entries and tags
----------------

Everything that travels from the splitter to the host FIFO is an entry of eight
32-bit columns (256 bits) and a 10-bit tag ``{kind[1:0], flags[7:0]}``.

====== ============ ================================================================
Kind   Name         Columns and flags
====== ============ ================================================================
0      record       the record's columns; flags are the page's coded flags
1      trailer      trailer words; word 3 is filled in by the compactor; flags 0
2      reply        reply words; word 4 is filled in by the compactor; flags 0
3      dictionary   header: flags ``{1, 0000, column}``, word 0 bits [7:0] the start address
                    payload: flags ``{0, 0000, column}``, eight dictionary words
====== ============ ================================================================

The host FIFO's last flag is ``kind == 1 || kind == 2``. Dictionary entries
never reach the FIFO.

Unit boundaries
---------------

Page input to splitter (the skid buffer head, combinational from its two
entries):

========================== ======= ======================================================
Signal                     Width   Meaning
========================== ======= ======================================================
``beat_valid``             1       the skid buffer holds a beat
``beat_data``              256     the oldest beat
``beat_last``              1       its ``page_tlast``
========================== ======= ======================================================

The splitter takes the head beat at every edge at which ``advance`` and
``beat_valid`` are high, and the skid buffer pops it at the same edge.

A core reset clears the splitter's packet state, because the page source is
reset with ``rst_core_n`` and starts again with a header.

After the port takes the last beat of a dictionary load (type 0x03 seen on the
header at the port), ``pfe_page_in`` holds ``page_tready`` low until its skid
buffer and the record queue (``head_valid`` low) have been empty for five
cycles in a row. With the queue empty nothing stalls, so a beat between edges
1 and 3 reaches the queue within three cycles, and the next packet starts on
an empty pipeline.

Splitter to lanes (combinational from the edge-1 register, registered at the
lane inputs at edge 2):

========================== ======= ======================================================
Signal                     Width   Meaning
========================== ======= ======================================================
``split_valid[i]``         4       an entry for lane i
``split_tag[i]``           4 x 10  its tag
``split_columns[i]``       4 x 256 its columns
``split_program``          1       the beat is a program payload beat; every lane gets the raw beat as columns
``split_program_beat``     3       payload beat index j
========================== ======= ======================================================

In the cycle after a page's last data beat the splitter puts that page's
trailer on lane 0. The next beat on the port is then a header or nothing, so
lane 1 is free for a reply or a dictionary header in the same cycle. Lane
order is queue order.

Each term selects its 32-bit operand from ``split_columns`` by its one-hot
column field and registers it at edge 2 beside the input columns, so the
compare starts from a flop and no column bit fans out to every term after
edge 2. The select uses the column field that is loaded at edge 3, which is
safe because a page header always stands between a program's last payload
beat and the first record judged by it. When that record is at edge 1 the
program beat has therefore already loaded its fields. The operand register
holds the complement of the operand, because the scan flops have only an
inverting output.

A program payload beat is not an entry. ``split_valid`` stays low on every lane
and ``split_program`` is raised only for beats 0 to P - 1, so excess beats load
nothing. Each lane loads slots 3j to 3j + 2 from bits [80s+69:80s] of the raw
beat at edge 3.

Lanes to compactor (edge 3 registers, plus the combinational qualify bit):

========================== ======= ======================================================
Signal                     Width   Meaning
========================== ======= ======================================================
``lane_qualify_next[i]``   4       entry i goes to the queue, registered in the compactor
``lane_tag[i]``            4 x 10
``lane_columns[i]``        4 x 256
========================== ======= ======================================================

A record qualifies by the predicate. Trailers, replies and dictionary entries
always qualify. Program beats never do. The edge-3 registers hold their entry
while ``advance`` is low, so the compactor takes the lane outputs only at an
edge at which ``advance`` is high.

The qualify bits are registered in the compactor rather than in the lanes,
together with their count as a thermometer code:

========================== ======= ======================================================
Register                   Width   Meaning
========================== ======= ======================================================
``qualify``                4       ``lane_qualify_next`` at edge 3, one bit a lane
``qualify_at_least``       4       bit k set when more than k lanes qualify
========================== ======= ======================================================

Both sit on a clock gate enabled by ``advance_queue`` or reset. They have no
reset of their own, because ``lane_qualify_next`` is low from the first edge
of a reset, so they are clear from the second edge. The queue write, the
tail update and the free count all start from these flops. A stall rule that
compares this cycle's count with the free entries is then one AND-OR of
``qualify_at_least`` and ``free_at_least``, two gate levels from registers.

Compactor and queue: the compactor holds the qualify bits and count, tail,
head, free count and stall. It writes qualifying lane i into entry ``tail + (qualifying
lanes below i)`` through four write ports, each ``{enable, index[2:0],
entry[265:0]}``. The queue is the storage and the head read mux. ``stall`` is a
register equal to ``free < 4``, where free is counted at the start of the cycle
without that cycle's pop. The decoder pops the head.

Decoder to host FIFO (core side): ``fifo_write`` (registered at edge 5),
``fifo_data[255:0]`` (SRAM output or bypass, combinational into the macro
pins), ``fifo_last``, and ``fifo_ready`` back from the FIFO, which counts the
write in flight.

Dictionary writes
-----------------

A dictionary header at the head loads the decoder's address counter and
column and is popped. A payload entry stays at the head for eight cycles, and
word i is written in cycle i at the counter, which then increments. The queue
fills behind it and the stall stops the page port. Because the SRAM captures
one operation per edge, a read popped in one cycle and a write in the next do
not collide.

Status counters
---------------

``pfe_status`` holds the six counters of the status reply. They are 32 bits
wide, wrap, and are cleared by the core reset. The splitter's events are
combinational from the edge-1 register and are counted at the edge at which
the beat that causes them leaves edge 1, an edge with ``advance`` high.
``advance`` enters only the counters' clock-gate enables, not their adders.
When a status read header is at edge 1, every older packet has therefore been
counted, and the splitter builds the reply from the counter outputs in that
cycle. A page's completion is counted with its last beat, so a trailer that
goes out beside the reply is already included.

========================== ===== ======================= ==========================================================
Counter                    Word  Increment               Counted
========================== ===== ======================= ==========================================================
``pages_completed``        2     ``event_page``          last beat of a page, also a malformed page
``records_evaluated``      3     ``event_records``       each data beat of a page with a valid stride, by 4, 2 or 1
``records_qualified``      4     ``qualified_increment`` records (kind 0) written into the queue, from the compactor
``malformed_packets``      5     ``event_malformed``     every case of the malformed packet table, once
``program_packets``        6     ``event_program``       program header
``dictionary_packets``     7     ``event_dictionary``    dictionary header
========================== ===== ======================= ==========================================================

A malformed packet is counted at the beat that shows the fault: an unknown
type, a bad stride or a page with no data beats at the header, a short program
at its last beat, a long program at payload beat P, and a status read at its
first payload beat.

``event_records`` and ``qualified_increment`` are 3 bits wide (0 to 4), the
other events 1 bit. ``qualified_increment`` is counted at every edge, so the
compactor gives it only at the edges at which it writes the records. An
increment shows on the counter output one cycle after it is given, so
``records_qualified`` includes every record written at an earlier edge and not
those written at the same edge. The compactor fills reply word 4 from it in
the cycle in which it writes the reply into the queue. No record travels in the
same lane beat as a reply, because edge 1 holds the status read header when
the reply is built.

Host FIFO
---------

The host FIFO holds 128 rows of 256 bits in four ``pfe_fifo_ram`` slices,
slice k holding columns 2k and 2k + 1, with ``wmask_in`` tied high so every
write replaces the whole row. The last flag of each row sits beside them in a
column of 128 flops written in ``clk_core``. The write side runs in
``clk_core`` and the read side and host port in ``clk_host``.

================== ========== ===== ===================================================
Register           Clock      Width Meaning
================== ========== ===== ===================================================
``write_pointer``  clk_core   8     next row to write, bit 7 the wrap bit
``read_pointer``   clk_host   8     next row not yet transferred on the host port
``fetch_pointer``  clk_host   8     next row to read from the macros
``write_gray``     clk_core   8     Gray copy of ``write_pointer``, into ``pfe_sync``
``read_gray``      clk_host   8     Gray copy of ``read_pointer``, into ``pfe_sync``
================== ========== ===== ===================================================

Each Gray copy is registered from the next binary value, so the synchronizer
always samples a flop that moves one bit per step.

Fullness
~~~~~~~~

The core counts the rows in use as ``write_pointer + fifo_write`` minus the
read pointer it sees, which is the synchronized Gray pointer converted to
binary in a register. That read pointer is three core cycles old, which can
only make the FIFO look fuller than it is. ``fifo_ready`` comes from a flop.
It is set for the next cycle when the rows in use, counting the write in
flight (``fifo_write``) and the write that the decoder starts in this cycle
(``fifo_write_next``, the D input of ``fifo_write``), are at most 127, so one
more row can be started. All 128 rows can therefore be filled. ``fifo_ready`` is also held low while the core
sees ``flush_request``, holds ``flush_done`` or drives ``core_busy``.

Read pipeline
~~~~~~~~~~~~~

========================= ========================== ==============================================
Stage                     Registers                  Contents
========================= ========================== ==============================================
fetch                     macro read port            row at ``fetch_pointer``, its last flag read
macro output              ``macro_valid``,           the row on ``rdata_out``
                          ``macro_last``
output                    ``host_tdata``,            the beat on the host port
                          ``host_tlast``,
                          ``output_valid``
========================= ========================== ==============================================

A row is fetched only when the synchronized write pointer shows it written and
the macro output is empty or is being emptied at the same edge. It moves into
the output register when that register is empty or its beat is taken at the
same edge, so the port can send one beat per host cycle without a second
256-bit register. This relies on the register file holding ``rdata_out`` while
``ren_in`` is low, which our model of the macro does. ``host_tvalid`` is
``output_valid`` ANDed with the host ``port_enable``.

``read_pointer`` advances only when the host takes a beat or a row is
discarded. A host reset clears both stages and sets ``fetch_pointer`` back to
``read_pointer``, so a row that was fetched but not taken is read again.

Host reset alone
~~~~~~~~~~~~~~~~

The host keeps an open-packet flag, set when a beat without the last flag is
taken and cleared by a beat with it. On every cycle of a host reset the
discard state is loaded from that flag. While it is set, rows are dropped at
the macro output, one per host cycle, and committed to ``read_pointer`` until
a row with the last flag has been dropped. A hold-off counter keeps the read
side idle for 16 host cycles after the reset ends.

The host does not fetch, move or drop a row while it sees ``core_busy`` or
``flush_done``. A beat already in the output register stays valid, as the
stream protocol requires, so one beat may still be taken in the first host
cycles of a core reset, until ``core_busy`` has crossed.

Core reset alone
~~~~~~~~~~~~~~~~

The write pointer, the last flags and the core's open-packet flag are not
touched by the core reset, so a write already in flight when the reset starts
still lands and is counted. The decoder loads its abort request from the
open-packet flag on every cycle of the reset, and its first write after the
reset is then an abort trailer, built in the bypass flops with word 0 equal to
0x1E1 and no coded column. The open-packet flag is masked during a flush, so
a joint reset writes no abort trailer.

Resets
------

``pfe_reset_sync`` makes two outputs in each domain:

- ``reset``: the raw reset through two plain synchronizer flops and one more
  flop, so assertion and release both happen on clock edges. Every other
  register uses it synchronously.
- ``port_enable``: a flop beside the ``reset`` flop, loaded with the inverse of
  the same synchronizer output, so the two change on the same edge. It gates
  ``page_tready`` or ``host_tvalid``, so a port closes on the edge at which the
  logic behind it enters reset and opens on the edge at which it leaves it.
  No handshake into a register that survives the reset changes between edges.

The FIFO pointers are never reset directly, since a pointer that jumps many
Gray steps while the other side reads it is read as a mix of old and new bits.
Instead the sides empty the FIFO by a handshake through three two-flop
synchronizers:

=================== ========= =====================================================
Signal              From      Meaning
=================== ========= =====================================================
``core_busy``       core      core in reset, or a flush acknowledged and not released
``flush_request``   host      host in reset and ``core_busy`` seen
``flush_done``      core      write pointer and open-packet flag cleared
=================== ========= =====================================================

- The host requests while it is in reset and sees ``core_busy``. In a joint
  reset both are constant, so the request is 1 and settles from any start
  state, which the four-state simulation needs.
- The core clears its write pointer and the open-packet flag only when it sees
  the request and has been in reset for at
  least five cycles. It then raises ``flush_done`` two cycles later and holds it
  while it sees the request, and for at least six cycles after its last clear.
  It writes nothing while it sees the request, holds ``flush_done`` or drives
  ``core_busy``.
- The host never reads while it sees ``core_busy`` or ``flush_done``. The
  five-cycle wait means the host has stopped reading before the write pointer
  can jump. On ``flush_done`` seen for two cycles the host copies the
  synchronized write pointer into its read and fetch pointers and clears its
  open-packet and discard state, whether or not it is still in reset.
- After its own reset the host waits 16 cycles before it reads, so a request
  that the core sees late can only flush a FIFO that the host is not yet
  reading.

A request that arrives after the core reset has ended does nothing, and the
two resets then act alone. A request can still be seen by the core for two or
three cycles after the host reset has ended. A clear in that window is
acknowledged like any other, and the minimum hold of ``flush_done`` makes sure
the host sees it, because a ``flush_done`` pulse of one core cycle can be
missed by the host synchronizer and would leave the write pointer cleared
under an old read pointer. The first write after a flush moves the write
pointer three core cycles after ``flush_done`` falls, so the host stops
copying before it can see the pointer move. The flags that survive a single reset (the core's
open-packet flag and the host's open-packet flag) are cleared only by the
flush.
