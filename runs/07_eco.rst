Run 07: clean rebuild of the base, and both ECOs on it
=====================================================

This run rebuilt the frozen base from a clean checkout and signed it off,
and then built both ECO revisions on it. It decided three changes: the ECO
stage buffers slow scan enable loads and strengthens the drivers of nets near
the slew limit before its reroute, and the second ECO drops the coded-column
gating that had taken it over the 400-cell limit.

Figures that touch the macros rest on their typical-only views and are
estimates. Every flow stage ran at a fixed thread count: 8 for the base,
7 for the ECO stages.

Clean rebuild of the base
-------------------------

``make gds`` ran in a fresh clone of commit 2547964 with an empty build
folder. Every stage summary from placement to the final stage came out equal
to run 06's, and so did the final netlist (the same MD5 sum). Sign-off of the
rebuilt base with ``--record``, and our own scripts after it, ended::

   SIGNOFF PASS pfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.003514 hold_slack_ns=0.008451 ... die_aspect=1.6
   own rc=0

The recorded figures are run 06's to the last digit, so ``runs/signoff.csv``
did not change. In the clone, sign-off found no locked limits beside the
checkout and marked ``lock`` not applicable. In the project's own checkout,
where it compares them, ``lock`` passes (run 06 and the ECO runs below).

This rebuild covered the base only, through ``make gds``, sign-off and
``tools/own_checks.sh``. The ECO revisions were built from the scripts of
later commits, stage by stage, as described below, not by one ``make
signoff``.

First ECO
---------

Run 06 left the first ECO two pins of the scan enable tree at 333.0 ps of
slew at FF, against the libraries' 320 ps. On the base those pins read
293.9 ps. The ECO's full reroute changed that net's route, and the drop
from its BUFx24 driver to the two far BUFx16f loads grew by 39 ps.

The ECO stage now moves the loads of the scan enable tree that read within
40 ps of the limit, in the extraction of the revision before, behind a
BUFx12f of their own::

   Scan enable net net929: 2 loads up to 293.9 ps moved behind eco1_cell_20

That cleared the scan enable tree, but the reroute then took one splitter
net of 13 loads from 301.8 ps to 325.0 ps at SS, with its driver already an
SLVT NAND2x1, and seven pins stayed over the limit after the threshold swaps.
Across all pins that read over 280 ps on the base, the reroute moved slew by
-34 to +15 ps on ordinary nets. So the stage now also gives the driver of
every net whose loads read within 25 ps of the limit the next drive strength
of its own function and threshold, before the reroute::

   Nets within 25 ps of the slew limit: 93, drivers resized 75, left 18

The 18 left are scan flops, which keep their size, and cells that have no
larger size in the library.

With both steps (commit c74ad3e) the first ECO changed::

   Changes from build/pfe/6_final.odb: added 15 removed 11 resized 95 moved 54, of 65634 standard cells
   Router markers: 0
   Slew: 1 drivers swapped, 0 drivers still over the limit
   After the swaps: setup 5.5 ps in the functional mode, 1 cells swapped

Its sign-off passed every check but one, which failed only because the
pending row of run 06 no longer had anything under it
(``nothing fails under the pending row pfe_eco1:electrical:slew/*``). The
row was removed and the sign-off repeated with ``--record``.

=================================== ============ ============ ============
Figure                              ECO 1,       ECO 1,       ECO 1,
                                    acca3f8      51e24d8      c74ad3e
                                    (run 06)
=================================== ============ ============ ============
Cells added or resized, moved       18, 0        19, 0        111, 54
Pins over the slew limit            2 at FF      7 at SS      0
Worst slew (sign-off)               333.0 ps     325.0 ps     316.8 ps
Setup WNS at SS (sign-off)          +11.7 ps     +10.2 ps     +5.5 ps
Hold WNS (sign-off)                 +10.0 ps                  +9.4 ps
Stall-driven enables (flow)         +21.4 ps                  +8.4 ps
Clock slew at TT (sign-off)                                   40.5 ps
Static IR drop, VDD and VSS                                   0.88%, 1.15%
=================================== ============ ============ ============

The 51e24d8 column comes from the flow's own extraction and swap stage, not
from a sign-off run.

Second ECO
----------

With the coded-column gating of design review R3-1, the second ECO needed
eight cells a term, read -90.6 ps before its repair on the routed first ECO
and went to 540 cells added or resized (run 06). The worst path started at a
column select flop (129 ps to its output at a slew of 170 ps), passed the
OA222 and AND4 of the gating and the new XOR, and only then reached the
31-bit compare.

The plan never had that gating. A code is zero-extended, so it is never
negative, and with code bounds (0 to 255) both sides of a coded compare have
bit 31 clear, so the inversion keeps their order. The interface specification
now states that bounds of 2^31 or more on a coded column compare in two's
complement when the signed bit is set. The sign flop holds signed and not
masked equality, loaded through one OR2, and drives the three XORs from its
inverting output, so a masked-equality term keeps its mask. That is five
cells a term, 220 in all. The bench on the patched copy passes, with the two
coded cases whose bounds lie outside the codes changed to the new definition
and one unsigned coded case added.

A trial on the first ECO of the intermediate commit 51e24d8 read::

   Before repair: term_register_slack_ps 38.5 flip_path_slack_ps 39.6 flip_paths_failing 0
   Changes from build/eco1/6_final.odb: added 278 removed 0 resized 0 moved 0, of 65638 standard cells

Its sign-off found two more faults, both fixed before the final build:

- 15 SE pins of the new flops at up to 527 ps of slew at SS. The new flops
  took their scan enable from higher up the tree, where it arrives early, and
  hold repair with ``scan_en`` free strung BUFx2 cells across the lane to
  them. New flops now take their peer's own scan enable net (65212a4).
- ``equiv`` and ``rtl`` found the qualify registers' next state different from
  the RTL's. The checks leave the registers free, so they reach a state with
  the signed bit and masked equality both set, which the program never
  loads, and there the layout's XOR on the bound's bit 31 changes the mask
  while the RTL kept it. The RTL now inverts bit 31 wherever the term uses it
  (b9e1046). That changes no reachable behaviour, since the signed bit is
  held clear for masked equality, and the bench passes again on the patched
  copy.

The final second ECO ran on the signed-off first ECO::

   Nets within 25 ps of the slew limit: 25, drivers resized 8, left 17
   Before repair: term_register_slack_ps 40.3 flip_path_slack_ps 40.3 flip_paths_failing 0
   Changes from build/eco1/6_final.odb: added 267 removed 0 resized 10 moved 5, of 65638 standard cells
   Router markers: 0
   Slew: 0 drivers swapped, 0 drivers still over the limit
   After the swaps: setup 7.1 ps in the functional mode, 0 cells swapped

and its sign-off with ``--record`` ended::

   SIGNOFF PASS pfe_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.007087 hold_slack_ns=0.009364 ... eco_cells_changed=277 eco_moved_pct=0.0075867

Its worst paths and drops, as sign-off reported them::

   setup/func/SS   0.007087 ns, u_compactor/free_at_least[1]$_SDFF_PP1_/QN to u_queue/g_entry[6].u_gate/u_icg/ENA
   hold/func/FF    0.009364 ns, u_decoder/bypass[78]$_SDFF_PP0_/QN to g_lane[3].u_lane/g_term[8].u_term/value_n[20]$_DFF_P_/SI
   output_setup/func/SS  0.16139 ns, u_fifo/host_data_n[50]$_DFFE_PP_/QN to host_tdata[50]
   slew/func/SS    0 pins over; worst eco2_cell_110/A 0.3197 ns (at most 0.32)
   drop/VDD        0.88171 % (at most 3), 6.17 mV at u_fifo/g_slice[3].u_ram/u_macro (183.514, 64.464)
   drop/VSS        1.1479 % (at most 3), 8.04 mV at u_fifo/g_slice[2].u_ram/u_macro (168.124, 64.08)

The worst setup path is the first ECO's stall compare into a queue entry's
clock gate, not the second ECO's logic. The worst slew is at the input of
one of the second ECO's OR2 gates, on the complement of slot bit 69, within 0.3 ps
of the limit.

The database was built from the scripts of 65212a4 with the first RTL form
of the patch, and signed off against the netlist synthesized from the RTL of
b9e1046. The layout edits read only register names from the synthesized
netlist, and those are the same in both.

=================================== ============ ============ ============
Figure                              trial on     final        final
                                    51e24d8's    (flow        (sign-off)
                                    first ECO    extraction)
=================================== ============ ============ ============
Cells added, resized, moved         278, 5, 0    267, 10, 5   267, 10, 5
Setup WNS at SS (functional)        +9.9 ps      +7.1 ps      +7.1 ps
Hold WNS at FF                                   +9.4 ps      +9.4 ps
Qualify registers (flow)                         +24.5 ps
Pins over the slew limit            15 (SE)      0            0
Worst slew at SS                    527 ps       319.7 ps     319.7 ps
Clock slew at TT                                              38.6 ps
Clock skew across clk_core at SS                              45.5 ps
Static IR drop, VDD and VSS                                   0.88%, 1.15%
Cells after routing, utilization                 65,905,      65,905,
                                                 56.1%        56.1%
=================================== ============ ============ ============

Our own scripts pass on the final revision: clock slew at every pin of the
tree in both modes, the macro power behind the IR figure, the floorplan with
every macro where the first ECO put it, the change count, the SLVT share
(1,110 of 65,905 cells, 1.7%), the scan shift through all 16 chains with the
44 new flops (718 to 734 flops in each core chain, 319 in the host chain),
and the latency and four-state runs on the patched RTL. ``make views`` was
not run as one command, but its loop for each ECO revision was (the views
and their check against the revision's own flat timing at SS, TT and FF), and
both passed.

What failed or was not checked
------------------------------

- One try of the first ECO was lost after 55 minutes of routing. Its script
  was edited while the session ran, and OpenROAD read the changed file
  partway through (``invalid command name "}"``). ECO runs now start from a
  separate worktree of a fixed commit.
- ``make signoff`` as one command (base and both ECOs from a clean
  checkout) was not run. The base was rebuilt from a clean checkout; the
  ECOs were built by their stage scripts on that base's database, with the
  Makefile's recipes run by hand at 7 threads, and the Makefile's ECO
  recipes now pin that count. ``make eco2`` at a later commit rebuilds the
  second ECO's stage, because its synthesized netlist changed with the RTL
  patch; that rebuild was not run.
- The ECO stage repairs with no parasitics on the nets that it creates
  (EST-0027), so its figures before routing are optimistic there. Each
  revision is judged on its own extraction after routing and by sign-off.
- The flow's 7-thread ECO runs competed with other jobs on the machine, which
  changes their duration but not their result.
- The second ECO's function differs from run 06's patch for a signed term on
  a coded column with bounds outside the codes. That case is now defined,
  not fixed.

Next
----

- Run ``make signoff`` as one command from a clean checkout, which rebuilds
  both ECO revisions as well.
- Keep slew margin on the base's nets at the post-route repair, so that an
  ECO needs fewer driver changes before its reroute.
