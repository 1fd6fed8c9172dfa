Run 04: term path and qualify registers before netlist freeze
=============================================================

Run 01 left the term path 72.5 ps short at placement, with none of the 40 ps
that the second ECO needs, and the trial of the first ECO in run 03 missed by
149 ps on the queue-entry enables. Both were fixed in the RTL, and one
placement step was added for the stall copies. Every figure below is at SS
with 5% OCV, ideal clocks and placement parasitics, in the functional mode,
at ``TERMS`` = 11.

Term path
---------

The worst path started at a lane input column, which drove 27 loads (the
column select of every term) through one inverter with a 220 ps slew, and
then ran through the compare, negate and the products into the lane's
qualify flop. We moved the column select ahead of the edge 2 register. Each
term now selects its operand from ``split_columns`` with its one-hot column
field and registers it beside the input columns, which cost 1,408 flops. The
select reads the column field loaded at edge 3, and that is safe because a
page header always stands between a program's last payload beat and the
first record it judges.

With the select moved and nothing else changed, the path ended 1.1 ps
above zero. The placement flow repairs setup only up to zero slack, so a
reserve has to come from the RTL. Four further changes gave it:

- The operand is stored inverted, so the compare takes QN directly. The
  inverter count at synthesis fell from 6,018 to 4,480 over this round.
- The 31-bit unsigned compare is written as ``lhs > rhs``, which synthesis
  maps onto its prefix carry tree. Bit 31 still joins at the end.
- The negate bit is folded into two pass vectors per product, taken from the
  registers, instead of an XOR behind every term.
- The qualify registers in the compactor sit on a clock gate and have no
  reset of their own (see below), so their D input is the thermometer logic
  alone.

We did not measure these four separately.

Qualify registers and the first ECO
-----------------------------------

The qualify bits are no longer registered in the lanes. ``pfe_compactor``
registers ``lane_qualify_next`` as ``qualify`` and its thermometer count as
``qualify_at_least``, and the queue write, the tail and the free count all
start from these eight flops. The first ECO's compare is then one AND-OR of
``qualify_at_least`` and ``free_at_least``. The flops clear at the second
edge of a core reset, because every lane drives ``lane_qualify_next`` low from
the first. ``eco/eco1.patch`` still applies (with fuzz 1 on its first hunk)
and the bench passes with it.

With the registers at the compactor, the trial still missed by 61.6 ps on
the queue-entry enables. Its gates had to reach the advance copies where the
placer had pulled them, out to the lane bands and the west strip, and each
AND2 of the compare drove nine OR4s spread over the block:

.. code-block:: text

   108.9  108.9 ^ u_compactor/qualify_at_least[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   131.1  240.0 v u_compactor/_1410_/Y (INVx1_ASAP7_75t_L)
   166.0  406.0 v eco1_gate_3/Y (AND2x2_ASAP7_75t_L)
   113.1  519.1 v eco1_gate_19/Y (OR4x2_ASAP7_75t_L)
   ...
          878.4 ^ u_queue/g_entry[6].u_gate/u_icg/ENA (ICGx2_ASAP7_75t_L)
          -61.6   slack (VIOLATED)

The placement script now moves the nine advance copies beside the main stall
flop after global placement, and legalization and repair take them from
there. Their trees then carry the wire to the loads inside the base paths,
which keep 322 ps, and the trial of the first ECO meets timing on every
stall-driven enable with 14 cells added and none moved.

Results
-------

``make place`` and ``make trial-eco`` were run in the working copy.

============================================== =============== ===============
Figure (SS, placement)                          Run 01          This run
============================================== =============== ===============
Cells at synthesis (buffers and ties aside)     50,352          50,533
Cell area at synthesis                          7,299 um2       7,590 um2
Core                                            197.69 x 123.66 200.23 x 125.28
Cells after placement                           56,389          56,479
Placed WNS, TNS (flow mode)                     -72.5, -1,046   +2.2, 0 ps
Term path into the qualify registers            -72.5 ps        +72.0 ps
Lane output registers (columns, tag)            +501.3 ps       +528.8 ps
Edge 1 to 2 (lane input and operand registers)  +185.9 ps       +5.4 ps
Stall-driven enables                            +349.9 ps       +322.1 ps
Stall loop                                      +140.4 ps       +246.8 ps
============================================== =============== ===============

The cell count moved by 181, so ``TERMS`` stays at 11 and the counts at 10 and
12 were not rerun. The cell area grew by 4%, because the new flops replace
smaller gates, and the floorplan grew with it.

The trial ECOs on the new placed base:

============================================== =============== ===============
Figure (trial, SS)                              Run 03          This run
============================================== =============== ===============
ECO 1 worst stall-driven enable                 -149.1 ps       +100.0 ps
ECO 1 enables below 0                           8 of 73         0 of 74
ECO 1 WNS, failing endpoints                    -196.5, 2,237   +2.2 ps, 0
ECO 1 cells added, moved                        19, 0           14, 0
ECO 2 qualify registers through the terms       -109.9 ps       +29.8 ps
ECO 2 cells added, moved                        264, 0          264, 0
============================================== =============== ===============

ECO 2 still costs 42 ps on the term path, because synthesis does not keep bit
31 of the compare at the end of the tree. The 72 ps held on the qualify
registers covers it.

Checks
------

- The bench passes all 16 items on the new RTL (page beats per kilocycle
  1000, random selectivity 978.4) and on the RTL with ``eco1.patch`` applied
  (1000 and 996.1).
- The latency testbench and the four-state run pass.
- ``ci_checks.tcl``, the floorplan check (11,220 of 11,220 scan flops in
  chains) and the SLVT count (0.6%) pass on the new placement.
- The scan shift simulation passes through all 16 chains of the placed
  netlist, and the run with chain 7 cut fails as it must.

Not checked
-----------

- The edge 1 to 2 path now holds only 5.4 ps after repair. Its worst path is
  the splitter's lane routing select, a buffer tree of five levels, followed by
  a column bit driving the 11 term selects across the lane band. Clock tree
  and routing were not run, so it is not known whether it holds there.
- No clock tree, routing, hold repair, fast corner or scan shift timing was
  run. Clocks are ideal.
- Mutants, coverage and equivalence were not run on the new RTL.
- ``tools/trial_eco.tcl`` had to follow the new names (qualify registers in
  the compactor, operand flop ``value_n[31]``, ``term_match``), and its ECO 1
  edit now takes the registered thermometer. The edited netlists were not
  proved equivalent to the patched RTL.
- The bench was not run with ``eco2.patch``. Run 03 found that its model and
  the Python model ignore the signed bit.
