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
2     ``pfe_lane`` input     eight 32-bit columns and the 10-bit tag, per lane
3     ``pfe_lane`` output    columns, tag and qualify bit per lane; qualify count in ``pfe_compactor``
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

Lanes to compactor (edge 3 registers, plus one combinational bit):

========================== ======= ======================================================
Signal                     Width   Meaning
========================== ======= ======================================================
``lane_qualify_next[i]``   4       qualify bit before the edge-3 register, for the count
``lane_qualify[i]``        4       entry i goes to the queue
``lane_tag[i]``            4 x 10
``lane_columns[i]``        4 x 256
========================== ======= ======================================================

A record qualifies by the predicate. Trailers, replies and dictionary entries
always qualify. Program beats never do.

Compactor and queue: the compactor holds the qualify count, tail, head, free
count and stall. It writes qualifying lane i into entry ``tail + (qualifying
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

Resets
------

``pfe_reset_sync`` makes two outputs in each domain:

- ``reset``: the raw reset through two plain flops, so assertion and release
  both happen on clock edges. Every other register uses it synchronously.
- ``port_enable``: a flop cleared asynchronously by the raw reset, whose D
  input is the inverse of ``reset``. It gates ``page_tready`` or ``host_tvalid``
  from the moment the reset is asserted, and releases one cycle after
  ``reset``. At its asynchronous release its D input is still 0, so it cannot
  go metastable.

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
- The core clears its write pointer, the open-packet flag and the splitter's
  in-packet flag only when it sees the request and has been in reset for at
  least five cycles. It then raises ``flush_done`` two cycles later and holds it
  while it sees the request. It writes nothing while it sees the request or
  holds ``flush_done``.
- The host never reads while it sees ``core_busy``. The five-cycle wait means
  the host has stopped reading before the write pointer can jump. On
  ``flush_done`` seen for two cycles the host copies the synchronized write
  pointer into its read pointer and clears its open-packet and discard state.
- After its own reset the host waits 16 cycles before it reads, so a request
  that the core sees late can only flush a FIFO that the host is not yet
  reading.

A request that arrives after the core reset has ended does nothing, and the
two resets then act alone. The flags that survive a single reset (the core's
open-packet flag, the splitter's in-packet flag, the host's open-packet flag)
are cleared only by the flush.
