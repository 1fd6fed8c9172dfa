Run 01: first placement of the full-size design
===============================================

The whole RTL was taken through synthesis, scan swap, floorplan, grid and
placement at 889 ps, first at ``TERMS`` = 8 and then at the chosen 11.
Timing is at SS with 5% OCV, ideal clocks and placement parasitics.

Size and TERMS
--------------

Cells at synthesis, buffers and ties aside, from ``make synth TERMS=N``:

===== ======== ==============
TERMS Cells    Cell area um2
===== ======== ==============
8     45,721   6,399
10    48,350   7,008
11    50,532   7,312
12    52,563   7,636
===== ======== ==============

One term costs about 430 cells and 80 um2 in each lane, so 1,700 cells a step
of ``TERMS``. We set ``TERMS`` = 11, the nearest to 50,000. The committed RTL
at 11 synthesizes to 50,352 cells (7,299 um2) after the compactor change below.

Qualify count
-------------

At ``TERMS`` = 8 the worst path ran from a lane input column through the
term logic and a popcount into the compactor's registered qualify count::

  Startpoint: g_lane[3].u_lane/input_columns[215]$_DFF_P_
  Endpoint: u_compactor/qualify_at_least[2]$_SDFFE_PP0P_
                              -278.8   slack (VIOLATED)

The count was registered beside the qualify bits so that the queue-full
compare of the first ECO would be two gate levels from registers. Behind the
term logic and the wire to the compactor that cost 279 ps. The compactor now
decodes the count and its thermometer from the lanes' registered qualify bits
(two gate levels), so the qualify flop sits at the end of the term logic
inside each lane. The stall copies and their enables are unchanged.

Result at TERMS = 11
--------------------

=============================== ===================
Item                            Value
=============================== ===================
Core                            197.69 x 123.66 um
Die                             202.01 x 127.98 um
Utilization at floorplan        46.0% (cells at synthesis plus macros)
Utilization after placement     51.3% (8,602 um2 cells, 3,932 um2 macros)
Placed WNS, TNS at SS           -72.5 ps, -1,046 ps
Hold at SS, ideal clocks        -13.5 ps (repaired after the clock tree)
Stall-driven enables, slack     +349.9 ps (at least 150 ps held)
SLVT share                      1.9% of cells
M7 tracks reserved              one third, in bands
=============================== ===================

The worst path is now inside a lane, from an input column through the
column select, the range compare, negate and the products to the lane's
qualify flop. Of its 905 ps, 131 ps are an AO22 behind a column bit with a
fanout of 27 and a 220 ps slew::

  27   52.2  219.7   78.6  144.9 v g_lane[2].u_lane/_1174_/Y (INVx2_ASAP7_75t_SL)
   1    0.7   22.4  131.2  276.1 v g_lane[2].u_lane/g_term[8].u_term/_0740_/Y (AO22x1_ASAP7_75t_L)

The four lanes have the same path within 16 ps. The other misses are
``scan_en`` into clock-gate test pins (-24 ps), which the flow leaves free so
that shift paths are repaired and which functional mode holds at 0.

The picture (``runs/pfe_place.png``) shows the lanes as four blocks west of
the queue, the queue in the middle reaching into the macro channels, and the
four macro stacks with the FIFO slices in the middle and the host logic east
of them. The placer did not keep lane 0 at the north and lane 3 at the south
as the plan intended. It put lane 1 north, then lane 3, lane 0 and lane 2.

Not done in this run: the clock tree, routing and the timing of the second
ECO's XOR on the term path. The term path is the one that the second ECO
lengthens, so its 40 ps reserve is not met yet.
