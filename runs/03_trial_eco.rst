Trial ECO 1 and ECO 2 on the placed base
========================================

We applied the logic of both ECOs as netlist edits to a copy of the placed
base (``5_place.odb`` at ``TERMS`` = 11, 56,389 cells) and timed it at SS in
the functional mode, with parasitics estimated from placement and ideal clocks.
ECO 2 was applied on top of ECO 1, in the order the ECOs will run. The RTL
changes are ``eco/eco1.patch`` and ``eco/eco2.patch``, which apply to the
frozen RTL and pass a Verilator lint of the whole design. ``make trial-eco``
reruns everything below.

What was edited
---------------

ECO 1 computes "qualifying entries outnumber free entries" from the lane
qualify bits, taken where they enter the compactor, and from the QN of
``free_at_least[3:0]``. Four pair gates, five compare gates and one OR4 per
stall tree make the stall, and each OR4 takes over the net that an advance
copy drove (with an inverter for the main stall flop, whose QN carried
``advance``). The copy flops stay in place, driving only their scan links, so
the chains are unchanged.

ECO 2 needed a sign flop in each of the 44 terms, because the base netlist
holds no ``signed_compare`` register. Synthesis removed it, since nothing
reads it, so the provision in the plan that the bit is already stored does not
hold for the netlist. Each new flop joins its term's ``field_clk`` leaf and is
stitched into the chain ahead of ``low_bound[31]``. The flip is gated by the
term kind (``signed & !equality``), so the XNORs can act on every load of the
operand and bound nets, including the masked-equality logic that uses
``high_bound`` as a mask. The operand's bit 31 was found in each term as the
widest cone fed only by the column-select flops and bit 31 of the eight
columns (an OR4 in every term).

New gates were placed at the centre of their loads (the OR4s of ECO 1 at the
copy they replace) and legalized with every other cell locked.

Results
-------

============================================= ========= ========= =========
Figure (SS, func mode)                        Base      ECO 1     ECO 2
============================================= ========= ========= =========
Worst setup slack                             -72.5 ps  -196.5 ps -196.5 ps
Total negative slack                          -262 ps   -345.9 ns -346.1 ns
Failing endpoints                             8         2,237     2,237
Stall-driven enables, worst of 73             349.9 ps  -149.1 ps
Stall-driven enables below 0                  0         8
Stall loop (free count, tail, lane qualify)   140.4 ps  38.4 ps
Lane output registers through the terms       -72.5 ps            -109.9 ps
Cells added                                             19        264
Cells resized                                           0         0
Existing cells moved                                    0         0
============================================= ========= ========= =========

=========================================== ========= =========
Stall-driven enable group                   Base      ECO 1
=========================================== ========= =========
Queue entries (8)                           349.9 ps  -149.1 ps
Term field gates (44)                       533.7 ps  8.8 ps
Lane input, mask and output gates (12)      656.6 ps  131.7 ps
Splitter gates (3)                          612.5 ps  85.0 ps
Status counter gates (6)                    530.9 ps  36.9 ps
=========================================== ========= =========

The ECO 2 cells are 44 ``SDFHx1``, 44 ``INVx1``, 44 ``NAND2x1`` and 132
``XNOR2``, six a term including the flop. Both counts are within the limit of
400, and ECO 2 at ``TERMS`` = 12 would add 288.

ECO 1
-----

ECO 1 misses by 149 ps on the queue entry enables, and 2,136 queue entry
flops fail as well, because the entry data mux selects by ``write_enable``,
which now carries the combinational stall. The worst path starts at a lane
qualify flop:

.. code-block:: text

   146.3  146.3 ^ g_lane[1].u_lane/lane_qualify$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   165.1  311.4 v g_lane[1].u_lane/_0700_/Y (INVx1_ASAP7_75t_L)
    76.5  387.9 v eco1_gate_9/Y (AND2x2_ASAP7_75t_L)
    82.1  501.0 v eco1_gate_15/Y (OA21x2_ASAP7_75t_L)
   112.9  613.9 v eco1_gate_29/Y (OR4x2_ASAP7_75t_L)
    ...
           966.0 ^ u_queue/g_entry[5].u_gate/u_icg/ENA (ICGx2_ASAP7_75t_L)
          -149.1   slack (VIOLATED)

Three things in the placed base make the reserve too small:

- The qualify bits are registered in the lane bands, about 40 um west of the
  compactor, so 311 ps of clock-to-output and wire come before the compare.
  The two gate levels of the plan assumed registers beside the compactor.
- The placer pulled the advance copies out to their loads (the lane copies into
  the lane bands and the page-in, splitter and status copies to the west
  strip), so the compare's outputs must now cross the block to reach them.
  That is why the term field gates fall from 534 ps to 9 ps.
- The queue's enable and data trees behind ``advance_queue`` take about 350 ps
  on their own.

The 150 ps held on the enables covers the compare but not the 311 ps lead.
No sizing or repair was tried on the trial. The choice between registering
the qualify bits at the compactor and changing the ECO 1 stall rule has to be
made before netlist freeze.

ECO 2
-----

ECO 2 costs 37 ps on the lane output registers, close to the 30 ps estimated.
The XNOR on the operand's bit 31 lands on the critical path, because synthesis
does not keep bit 31 at the end of the compare tree as the RTL arranges it:

.. code-block:: text

    60.4  292.7 v g_lane[2].u_lane/g_term[8].u_term/_0729_/Y (OR4x1_ASAP7_75t_L)
    38.8  331.4 ^ eco2_gate_405/Y (XNOR2x2_ASAP7_75t_L)
    45.9  377.3 ^ g_lane[2].u_lane/g_term[8].u_term/_0730_/Y (BUFx2_ASAP7_75t_L)
    ...
           942.4 ^ g_lane[2].u_lane/lane_qualify$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)

The base already misses these registers by 72.5 ps instead of holding 40 ps,
so ECO 2 adds to a failing path rather than using a reserve.

Checks of the trial
-------------------

- ``tools/scan_shift.sh`` passes on the edited netlist: 9,852 scan flops, all
  in the sixteen chains, with the 44 sign flops in chains 0, 1, 2 and 11 to 14.
- The bench passes 11 runs (workload, random selectivity, vectors, packets,
  back-pressure, mixed, each reset alone, joint and close resets, random
  resets) on the RTL with ``eco1.patch`` applied. The workload still takes a
  page beat every core cycle (12,015 beats in 12,015 cycles).
- With both patches the bench fails, because its stimulus sets the reserved
  signed bit at random and its model ignores it. With a scratch copy of the
  bench model that compares range terms as signed when the bit is set, 10 of
  those runs pass. The vectors run still fails, because its expected output
  comes from the Python model, which is unsigned. ECO 2 needs the bench model,
  the Python model and the vectors changed with it.

Not checked
-----------

- The edited netlist was not proved equivalent to the patched RTL. The
  register polarity it relies on (QN is the inverse of the RTL value) is
  checked in the script at the lane qualify ports only.
- No hold, fast corner, scan shift timing, routing or repair was run on the
  trial, and clocks are ideal.
