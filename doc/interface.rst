Colac-PFE interface
===================

Colac-PFE sits between the LDPC-corrected page stream of the sixteen flash
channels and the host. It takes database pages on a 256-bit AXI4-Stream page
port, evaluates a predicate on every record, and sends the qualifying records,
with their coded columns expanded through per-column dictionaries, out of a
256-bit AXI4-Stream host port. Configuration arrives in-band on the page port.
There is no register interface: everything that is seen of the block is seen at
the ports below.

Ports
-----

=============== ===== ======= ========= ==========================================
Port            Dir   Width   Clock     Description
=============== ===== ======= ========= ==========================================
``clk_core``    in    1                 core clock, 889 ps
``rst_core_n``  in    1       async     core reset, active low
``page_tdata``  in    256     clk_core  page beat, byte b on bits [8b+7:8b]
``page_tvalid`` in    1       clk_core  beat valid
``page_tlast``  in    1       clk_core  last beat of a packet
``page_tready`` out   1       clk_core  beat accepted when high with ``page_tvalid``
``clk_host``    in    1                 host clock, 1000 ps, asynchronous to ``clk_core``
``rst_host_n``  in    1       async     host reset, active low
``host_tdata``  out   256     clk_host  host beat, word w on bits [32w+31:32w]
``host_tvalid`` out   1       clk_host  beat valid
``host_tlast``  out   1       clk_host  last beat of a host packet
``host_tready`` in    1       clk_host  beat taken when high with ``host_tvalid``
``scan_en``     in    1                 scan shift enable, 0 in functional operation
``scan_in``     in    16                scan chain inputs, chains 0 to 14 ``clk_core``, 15 ``clk_host``
``scan_out``    out   16                scan chain outputs
=============== ===== ======= ========= ==========================================

Both stream ports follow AXI4-Stream: a beat moves on a rising edge at which
valid and ready are both high, and a source never withdraws a valid beat. Words
are little-endian: word w of a beat holds bytes 4w to 4w+3, byte 4w in its low
bits.

Page port packets
-----------------

Every packet on the page port is one header beat followed by zero or more
payload beats, with ``page_tlast`` high on its last beat. Byte 0 of the header
gives the packet type.

====== ================= =========================================
Type   Packet            Payload
====== ================= =========================================
0x01   page              data beats holding records
0x02   predicate program ``P`` beats of term slots (see below)
0x03   dictionary load   beats of eight dictionary words
0x04   status read       none
====== ================= =========================================

Reserved bits and bytes, and header bytes that no table lists, are ignored.

Page
~~~~

============ ============================================================
Header field Meaning
============ ============================================================
byte 1       stride code: 0 for 8-byte records, 1 for 16, 2 for 32
byte 2       coded flags: bit c set when column c is an 8-bit code
byte 3       reserved
word 1       page id, returned in the trailer
byte 8 + c   offset of column c in the record, in bytes (c = 0 to 7)
============ ============================================================

Other header bytes are reserved and ignored. A data beat holds 32/S records of
S bytes, record r in bytes rS to rS + S - 1, so a beat carries four, two or one
records. Every record of every data beat is evaluated. Column c of a record is
taken at offset ``o = offset_c mod S`` as follows:

- a raw column is the 32-bit word at record bytes ``(o & ~3)`` to ``(o & ~3) + 3``;
- a coded column is record byte ``o``, zero-extended to 32 bits.

The record is then carried as eight 32-bit columns, and only these columns
reach the host.

Predicate program
~~~~~~~~~~~~~~~~~

One program applies to every record. It holds ``TERMS`` terms (11 in this
revision) and four product masks. The header carries nothing but the type.
Payload beat j holds slots 3j, 3j + 1 and 3j + 2, slot s of the beat in bits
[80s+79:80s], with bits [255:240] reserved. The program needs
``P = ceil((TERMS + 1) / 3)`` payload beats, four at ``TERMS`` = 11. Slot n below
``TERMS`` is term n, slot ``TERMS`` holds the product masks, and later slots are
ignored.

======== ========= ===================================================
Term bit Field     Meaning
======== ========= ===================================================
[31:0]   ``a``     low bound, or the value for masked equality
[63:32]  ``b``     high bound, or the mask for masked equality
[66:64]  column    column compared, 0 to 7
[67]     kind      0 range, 1 masked equality
[68]     negate    invert the term's result
[69]     signed    reserved for signed compare; stored, no effect in this revision
[79:70]            reserved
======== ========= ===================================================

In the product-mask slot, mask p (p = 0 to 3) is bits [16p+TERMS-1:16p].

For a record with column value x, term t is:

- range: ``a <= x`` and ``x <= b``, unsigned;
- masked equality: ``((x ^ a) & b) == 0``;

inverted when negate is set. Product p is the AND of the terms whose bits are
set in mask p, and is false when mask p is zero. A record qualifies when any
product is true. Codes are compared as their zero-extended values, which the
order-preserving dictionaries make meaningful.

Each payload beat loads its slots into every lane as it passes, so records of
packets accepted before the program are evaluated with the old slots and those
accepted after it with the new ones. A program with fewer than ``P`` payload
beats loads the slots it carries and keeps the rest. Beats beyond the ``P``-th
are ignored. Either case counts as malformed.

Dictionary load
~~~~~~~~~~~~~~~

============ ============================================================
Header field Meaning
============ ============================================================
byte 1       column, bits [2:0]
byte 2       start address
============ ============================================================

Each column has a dictionary of 256 words of 32 bits, addressed by the code.
Word i of payload beat j is written at address ``(start + 8j + i) mod 256``. A
load may have any number of payload beats, and a later write to the same
address wins.

Status read
~~~~~~~~~~~

Word 1 of the header is a tag that the reply returns. A status read has no
payload. Any payload beats are ignored and the packet counts as malformed.

Malformed packets
~~~~~~~~~~~~~~~~~

================================ ======================================================
Case                             Outcome
================================ ======================================================
unknown type                     whole packet dropped, counted as malformed
page with stride code above 2    no records evaluated, trailer with malformed flag set
page with no data beats          trailer with malformed flag set
program of the wrong length      slots carried are loaded, counted as malformed
status read with payload         reply sent, payload ignored, counted as malformed
================================ ======================================================

Host port packets
-----------------

A host packet is either the qualifying records of one page followed by that
page's trailer, or a single status reply. ``host_tlast`` is low on record beats
and high on every trailer and reply, so it alone frames the stream. A record
beat holds the record's eight columns, word c for column c: a raw column as it
was, a coded column replaced by word ``code`` of that column's dictionary.
Records leave in the order in which they arrived, and a page with no qualifying
record sends its trailer alone.

Trailer
~~~~~~~

====== ==============================================================
Word   Contents
====== ==============================================================
0      bits [7:0] 0xE1, bit 8 abort, bit 9 malformed, other bits 0
1      page id
2      records evaluated in the page
3      records of the page sent to the host
4-7    0
====== ==============================================================

An abort trailer (see Resets) has word 0 equal to 0x000001E1 and every other
word 0.

Status reply
~~~~~~~~~~~~

====== ====================================================================
Word   Contents
====== ====================================================================
0      bits [7:0] 0xE2, bits [15:8] ``TERMS``, other bits 0
1      tag from the status read header
2      page packets completed (trailers issued by the splitter)
3      records evaluated
4      records that qualified
5      malformed packets
6      predicate program packets
7      dictionary load packets
====== ====================================================================

The counters are 32 bits wide, wrap, and are cleared by a core reset. Each
covers exactly the packets accepted on the page port ahead of the status read,
so a reply is consistent with the records and trailers sent before it.

Throughput
----------

The page port accepts a beat in every cycle in which ``page_tvalid`` is high,
``host_tready`` is high and the qualifying output is within the throughput
condition: in any five consecutive core cycles, the beats accepted produce at
most four host beats (records, trailers and replies). The testbench's workload
run measures this as ``page_beats_per_kcycle``, 1000 times the beats accepted
over the core cycles from the first accepted beat to the last, and it must be
1000. Outside the condition the queue fills and ``page_tready`` falls, and no
beat is lost.

Each dictionary load payload beat is written one word a cycle, because the
dictionaries are single-port, so it holds the record queue head for eight core
cycles. The port takes a load's beats while the pipeline and the queue have
room. On an idle block it takes the header and 10 payload beats back to back,
and each later payload beat within eight core cycles of the one before it.
After the last beat of a load, ``page_tready`` stays low until every word of
the load is written and the record queue has been empty for five cycles in a
row, so the next packet starts on an empty pipeline.

Latency
-------

Under the throughput condition, with the host FIFO not full, every record is
written into the host FIFO at most 10 core cycles after the edge that accepted
its page beat, and every trailer at most 10 core cycles after the edge that
accepted the page's last beat. This includes the first packet after a
dictionary load. The first record of a beat is written at edge 6, the fourth
at edge 9, and a trailer behind four records at edge 10. The host FIFO holds
128 beats.

Beats that the port accepts outside the throughput condition wait in the
record queue, which holds eight entries and writes one a cycle into the FIFO.
Nothing at the port can tell how many records of a beat will qualify, so such
a burst is taken. A record or trailer of such a burst is written at most
28 core cycles after the edge that accepted its beat, with the host FIFO
not full. For example, a page of stride 8 whose first two data beats carry
four qualifying records each, taken on consecutive edges, has the last record
of its second data beat written 12 cycles after that beat was taken. From an
idle port, the stall reaches ``page_tready`` only after a header and seven data
beats of four qualifying records have been taken on consecutive edges, and
rows leave the queue one a cycle, so the last record of the seventh beat is
written 27 cycles after its beat and the trailer 28 cycles after the page's
last beat. The controller's page completion tracker must allow 28 cycles where its pages
can exceed the throughput condition.

With the host side idle, ``host_tvalid`` rises with a row at the fourth
``clk_host`` edge after the ``clk_core`` edge that writes it, or at the
fifth when the first host edge falls too close to the write.

Resets
------

Each reset is asserted asynchronously and must be held for at least 32 cycles of
its own clock, with the clocks running. Each reset enters a two-flop
synchronizer in its own domain, and the domain's internal reset and its port
enable are both registered from the synchronizer's output, so they change on
the same edge. No register but the synchronizer's first stage sees a reset
change near a clock edge, and a port closes on the edge after which the logic
behind it is in reset.

``page_tready`` goes low just after the third ``clk_core`` edge that follows
the fall of ``rst_core_n``, or after the fourth when the fall is too close to
the first edge to be captured, and stays low until the reset has ended.
``host_tvalid`` goes low after ``clk_host`` edges that follow the fall of
``rst_host_n`` in the same way. A transfer at that edge or an earlier one
completes as usual. A page beat taken there is lost with the
rest of the core pipeline, and a host beat taken there counts as sent.
``page_tready`` is high again by the fifth ``clk_core`` edge after
``rst_core_n`` is released. After a host reset, ``host_tvalid`` rises with a
waiting row by the 22nd ``clk_host`` edge after ``rst_host_n`` is released.

The page source is reset with ``rst_core_n``, as AXI4-Stream has it. It holds
``page_tvalid`` low while ``rst_core_n`` is low, drops the rest of a packet that
was open when the reset was asserted, and starts again with a header. So every
core reset, alone or with the host reset, ends an open page packet on both
sides, and the first beat that the port takes after it is a header.

Core reset alone
~~~~~~~~~~~~~~~~

- The splitter, lanes, record queue, decoder pipeline and status counters are
  cleared, and the records in them are lost.
- The product masks are cleared, so no record qualifies until a program is
  loaded again. Term fields and dictionaries are kept. Dictionary words written
  before the reset stay written, and the rest of an interrupted load is lost.
- Rows already in the host FIFO are kept. The host port may start new beats
  from those rows for up to 8 ns (eight ``clk_host`` cycles) after
  ``rst_core_n`` falls, and then starts none until the core reset has ended.
  It resumes with those rows by the eighth ``clk_host`` edge after the
  release. A beat already presented on ``host_tdata`` when the core reset is
  asserted stays valid until it is taken, as AXI4-Stream requires.
- If the last row written into the FIFO before the reset was not a trailer or
  reply, the first row written after it is an abort trailer, so the
  interrupted page ends with the abort flag set.

Host reset alone
~~~~~~~~~~~~~~~~

- The host output stage is cleared. Programs, dictionaries and the core side
  are not affected, and the core keeps writing until the FIFO is full.
- A host packet is open if at least one of its beats was transferred before
  the reset and its last beat was neither transferred nor discarded. The rest
  of an open packet, through its last beat, is discarded after the reset. A
  packet with no beat transferred is sent whole. The host receiver is expected
  to be reset with ``rst_host_n`` and to drop the beats of a packet that it had
  partly taken.
- ``host_tvalid`` stays low for at least 16 host cycles after the reset is
  released.

Both resets together
~~~~~~~~~~~~~~~~~~~~

The resets count as together when both are asserted at once for at least 32
host cycles. Everything above is cleared, the host FIFO is emptied, no abort
trailer is written, and both ports start at a packet boundary. Term fields and
dictionary words are kept, as in a core reset alone, and are unknown after
power-up until loaded. This is the power-up reset.

The resets act alone when one is released at least 32 host cycles before the
other is asserted. Between these cases either outcome may be seen on the host
side, while the page port behaves as after any core reset. In every
case, no row is sent twice, no row is sent that was not written after the last
emptying of the FIFO, rows keep their order, and every host packet that starts
after the reset either completes or ends in an abort trailer.

Ordering where requests meet
----------------------------

================================================ ===============================================
Requests                                         Outcome
================================================ ===============================================
dictionary load against records being decoded    port order: records ahead use the old words, records behind the new
program load against beats in flight             port order, slot by slot as each payload beat passes
status read against records in flight            reply follows every older output, and counts exactly the older packets
two writes to one dictionary address             the later write wins
FIFO row written and read                        a row is read only after its write, in write order
core reset against a dictionary load             words written before the reset stay, the rest are lost
core reset against an open page packet           the packet ends, and the next beat taken is a header
================================================ ===============================================

Scan
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]`` while ``scan_en``
is high. Chains 0 to 14 are clocked by ``clk_core`` and chain 15 by
``clk_host``. The chain flops have only an inverting output, so a chain may
invert its data. ``scan_en`` is also the test enable of every clock gate.
``scan_en`` must be low in functional operation.
