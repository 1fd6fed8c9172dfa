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
1000. Outside the condition, and while a dictionary load is being written, the
queue fills and ``page_tready`` falls; no beat is lost.

A dictionary load payload beat takes eight core cycles, one word a cycle,
because the dictionaries are single-port.

Latency
-------

Under the throughput condition, with the host FIFO not full and no dictionary
load being written, every record is written into the host FIFO at most 10 core
cycles after the edge that accepted its page beat, and every trailer at most 10
core cycles after the edge that accepted the page's last beat. The first record
of a beat is written at edge 6, the fourth at edge 9, and a trailer behind four
records at edge 10. The host FIFO holds 128 beats.

Resets
------

Each reset is asserted asynchronously and must be held for at least 32 cycles of
its own clock, with the clocks running. Internally each reset is synchronized
in its own domain, in assertion as well as release, so no register sees it
change near a clock edge.

While ``rst_core_n`` is low, ``page_tready`` is low, from the moment the reset
is asserted. While ``rst_host_n`` is low, ``host_tvalid`` is low likewise. So
neither port completes a transfer during its reset. Each port may transfer again
from a few cycles after its reset is released.

Core reset alone
~~~~~~~~~~~~~~~~

- The splitter, lanes, record queue, decoder pipeline and status counters are
  cleared, and the records in them are lost.
- The product masks are cleared, so no record qualifies until a program is
  loaded again. Term fields and dictionaries are kept. Dictionary words written
  before the reset stay written, and the rest of an interrupted load is lost.
- If a packet was open on the page port at the reset (its header accepted and
  not yet its last beat), the page source is expected to finish it. The beats
  of that packet, through the one with ``page_tlast``, are accepted and
  discarded after the reset, and the next beat is taken as a header.
- Rows already in the host FIFO are kept. The host port starts no new beat
  while the core is in reset and resumes with those rows after it. A beat
  already presented on ``host_tdata`` when the core reset is asserted stays
  valid until it is taken, as AXI4-Stream requires.
- If the last row written into the FIFO before the reset was not a trailer or
  reply, the first row written after it is an abort trailer, so the
  interrupted page ends with the abort flag set.

Host reset alone
~~~~~~~~~~~~~~~~

- The host output stage is cleared. Programs, dictionaries and the core side
  are not affected, and the core keeps writing until the FIFO is full.
- A host packet is open if at least one of its beats was transferred before
  the reset and its last beat was not. The rest of an open packet, through its
  last beat, is discarded after the reset. A packet with no beat transferred is
  sent whole.
- ``host_tvalid`` stays low for at least 16 host cycles after the reset is
  released.

Both resets together
~~~~~~~~~~~~~~~~~~~~

The resets count as together when both are asserted at once for at least 32
host cycles. Everything above is cleared, the host FIFO is emptied, no abort
trailer is written, no page packet counts as open, and both ports start at a
packet boundary. This is the power-up reset.

The resets act alone when one is released at least 32 host cycles before the
other is asserted. Between these cases either outcome may be seen. In every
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
================================================ ===============================================

Scan
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]`` while ``scan_en``
is high. Chains 0 to 14 are clocked by ``clk_core`` and chain 15 by
``clk_host``. The chain flops have only an inverting output, so a chain may
invert its data. ``scan_en`` is also the test enable of every clock gate.
``scan_en`` must be low in functional operation.
