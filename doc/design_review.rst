Design review
=============

The plan was reviewed against the requirements by reading alone, working
concrete cases through it. Each finding below was checked and the plan was
fixed. A finding stays open until the test or run that covers it exists and
passes. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 7 25 25 18 19

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - DR1
     - high
     - A stride-8 beat with four qualifying records reached the FIFO at edges 8 to 11, and its page's trailer at 12.
     - Terms and products share one stage, and the FIFO is written straight from the SRAM output and bypass: the head record lands at edge 6, the trailer at 10.
     - ``tests/run_latency.sh``, failing above 10
     - closed: worst case 10, workload maximum 10
   * - DR2
     - high
     - A core reset alone moved the write pointer from 50 to 0, so stale rows were read and two pages merged.
     - No pointer is reset directly. The FIFO is emptied only by the flush handshake, and a core reset alone writes an abort trailer.
     - bench runs with each reset alone in mid-packet
     - closed: ``test=core_reset`` and ``test=host_reset`` pass
   * - DR3
     - high
     - A reset 300 ps before an edge let ``page_tready`` complete a handshake whose beat the reset then cleared.
     - ``page_tready`` and ``host_tvalid`` are gated by an asynchronously cleared port enable.
     - bench runs asserting each reset at offsets within a cycle during a handshake
     - closed: the same runs pass
   * - DR4
     - medium
     - The kit's macro models OR writes into old contents and have the wrong ports.
     - Own behavioural models with the Liberty pin names and overwrite on write.
     - a second dictionary load over a first, and more than 128 FIFO rows
     - closed: ``test=packets`` and ``test=backpressure`` pass
   * - DR5
     - medium
     - The tail of a page was decoded with the next page's schema.
     - A 10-bit tag with the coded flags travels with every record.
     - back-to-back pages of different schemas and strides
     - closed: ``test=packets`` passes
   * - DR6
     - medium
     - The first ECO's compare needed 150 to 200 ps against 80 ps held.
     - Qualify count registered beside the stall logic, free count decoded, 150 ps held on every stall-driven enable.
     - placed timing of the stall-driven enables and a trial of the first ECO
     - closed at placement: with the qualify bits registered at the compactor and the stall copies placed beside the stall flop, the trial meets with +100 ps (run 04); run 03 had missed by 149 ps. After routing, +200.8 ps on the stall-driven enables of the signed-off base (run 06), and the first ECO's edits there read +34.5 ps before its repair. The first ECO revision signed off with +8.4 ps left on those enables (run 07, flow extraction)
   * - DR7
     - medium
     - The IR budget counted less macro power than sign-off charges.
     - Mesh and via stacks sized for Liberty power plus the specification's figures.
     - sign-off ir check
     - closed: 3.24% on VDD in the first whole sign-off run (run 02); after the grid was strengthened, 0.88% on VDD and 1.15% on VSS on the base (run 06) and on both ECO revisions (run 07), with 5.66 mW per SRAM and 8.87 mW per FIFO slice
   * - DR8
     - medium
     - A macro clock pin on a shared leaf gave 71 to 80 ps of slew.
     - Each macro clock pin on its own leaf buffer.
     - sign-off clocks check, ``tools/clock_report.tcl``
     - closed: with the leaves capped and balanced (run 05), the worst clock pin of the tree is 50.3 ps at TT, 56.8 ps at SS and 48.1 ps at FF, and the macro clock pins 37 ps at SS
   * - DR9
     - medium
     - A forced full during a host reset corrupted the free count.
     - No forced full. Resets cross only through synchronizers.
     - host reset alone with the queue and FIFO near full
     - closed: ``test=host_reset`` passes
   * - DR10
     - medium
     - The host packet format contradicted itself.
     - Headers only on the page port. A host packet is records and a trailer, or one reply.
     - framing checks on every host packet
     - closed: every bench run checks framing

Second review
-------------

A second reading of the plan raised four more cases. Each held for the plan as
it then stood.

.. list-table::
   :header-rows: 1
   :widths: 6 7 25 25 18 19

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R2-1
     - high
     - A core reset ending 0.3 ns before a host reset began cleared the read pointer but not the write pointer.
     - Pointers are never cleared by a reset. The host requests a flush, the core clears only after five cycles in reset and acknowledges, and the host copies the write pointer.
     - a sweep of every gap and overlap between the resets
     - closed: ``test=close_resets`` passes
   * - R2-2
     - high
     - An asynchronous reset assertion into the D logic of the write strobe could corrupt a pointer that must survive the reset.
     - Internal resets are synchronized in assertion as well as release. The port enable is a flop beside the reset flop behind the synchronizer (R4-1).
     - reset runs asserting each reset at offsets within a cycle
     - closed in simulation (``test=reset_edges``); metastability itself is not simulated
   * - R2-3
     - medium
     - After a core reset in mid-packet, the next page beat was decoded as a header.
     - The page source is reset with ``rst_core_n``, so every core reset ends an open packet on both sides and the first beat after it is a header (R4-2 replaced an in-packet flag that survived a core reset alone).
     - core reset in mid-packet, and resets at every overlap with a packet open
     - closed: ``test=core_reset`` and ``test=open_packet_resets`` pass
   * - R2-4
     - medium
     - The second ECO's XOR on the comparators' bit-31 inputs had no timing reserve.
     - 40 ps of setup slack held on every lane output register, and a trial of the second ECO on the placed base.
     - placed timing of the lane output registers and the trial
     - closed: +72 ps on the qualify registers at placement and +29.8 ps in the trial second ECO (run 04); with the coded-column gating of R3-1, +38.8 ps on the qualify registers before the repair of run 14's second ECO, whose setup passes sign-off at +15.1 ps

Later findings
--------------

Later work raised the cases below, and each changed the design or the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 7 25 25 18 19

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R3-1
     - high
     - With the second ECO, a term with the signed bit set on a coded column and a bound of 2^31 or more (a range of -100 to 100, or 0 to all ones) compared signed, where a coded column compares unsigned.
     - The first lane holds each term's signed bit and computes the sign inversion from the page's coded flags (the splitter's schema register, one buffer a flag beside its flop) and the one-hot column select, holding it off on a coded column, since every lane holds the same program and the records of one beat come from one page. Every lane registers that inversion at edge 2 beside its own operands. One inversion flop in the first lane for all four lanes missed setup by 71.9 ps after routing (run 12), and gating in every lane copy from its edge 2 tag took the routed change to 540 cells. Flags taken from the edge 1 tag logic left 529 ps after the clock, and those paths missed setup by 117.9 ps after routing (run 14).
     - the second ECO's bench with a signed range of 0xFFFFFF00 to 16 on a coded column (``test=packets``)
     - closed: the case fails on the earlier patch (17 of 32 records qualified) and passes on this one; run 17's second ECO (fe13943) is equivalent to the patched RTL, meets setup at +12.3 ps with 345 cells added or resized, and passes sign-off
   * - R3-2
     - high
     - The tree builder placed each clock gate at its own depth, so ``clk_core`` spread over 190 ps at SS after routing (run 02) and hold repair took 7,983 buffers.
     - Early branches are delayed toward a common arrival after the tree and again at global route, and late macro leaves move up the tree.
     - the clock arrivals by branch and the sign-off clocks check
     - closed: 34.7 ps across ``clk_core`` at SS after routing, 2,812 hold buffers (run 05)
   * - R3-3
     - high
     - The edge 1 to 2 field select from the splitter to the 44 term operand registers read -0.4 ps at global route and -120 ps once extracted (run 05).
     - The signal wire estimates are scaled to the extraction (1.18 times the capacitance, 1.45 times the resistance, fitted on run 05), scan flops may be resized before routing, and the post-route repair works on the extracted database with a margin.
     - routed and extracted setup at SS
     - closed: -34.3 ps once extracted before the post-route repair, from -120 ps, and +3.5 ps signed off after the repair and 30 threshold swaps (run 06)
   * - R3-4
     - high
     - The first ECO's compare needs 150 ps on the stall-driven clock gate enables, but after the tree those enables held 116 ps at global route (run 05), because the clock gates see the clock about 200 ps before the stall registers.
     - Global route and the post-route repair bound the stall-to-enable paths 150 ps, and the sign-to-qualify paths 40 ps, under the period while they repair setup.
     - the reserves in each stage summary
     - closed at the extracted, routed base before its repair: +200.1 and +85.3 ps (run 06)
   * - R3-5
     - medium
     - Routing only the changed nets after a post-route repair or an ECO stops on SE and SI pins of unchanged scan flops (DRT-1231), and once those nets are routed from nothing it leaves markers against unchanged wires (1,019 on run 06's repair, 178 on the first ECO on run 05's base).
     - The post-route repair routes the whole design again from the guides, with 25 ps of setup and 15 ps of hold margin, and a threshold swap stage closes the last few picoseconds without moving a wire. The ECO stage (``flow/scripts/eco_route.sh``) holds every unchanged net as special wiring and routes the changed nets in rounds of 20 passes; held nets that markers name or pass near, and held nets whose M2 wire crosses a changed cell, may move in the next round, a net that the final check still names after it was free to move is routed from nothing, and a pin that has no access point has its net routed from nothing. The held boxes carry a shape that the router reads as drawn, without the half width that it adds to each end of a box of shape NONE. The edits resize only drivers of nets that they change, and after the rounds the stage extracts its result and resizes or buffers the driver of any net that it routed again with a pin over the 300 ps slew target, then routes those nets again.
     - the first ECO of run 16, routed in one round (36 nets routed again, SIGNOFF PASS); the second ECO, routed in three rounds (run 16) and given one slew repair (run 17: one driver resized, one buffer, four nets routed in one round, SIGNOFF PASS)
     - closed for the base (run 06) and for both ECOs (runs 16 and 17)
   * - R4-1
     - high
     - With 17 rows in the host FIFO and row 0x7F on the port, ``rst_host_n`` falling inside the setup window of a ``clk_host`` edge changed ``host_tvalid``, and with it the eight read pointer flops, which survive the reset, so the pointer could settle to any mix of 0x7F and 0x80 (rows lost, or 145 sent where 17 were due). The page port's handshake into the splitter's in-packet flag had the same structure.
     - The port enable is loaded from the synchronizer's output beside the domain's reset flop, so a port closes on the clock edge after which its logic is in reset. The raw reset reaches only the synchronizer's first stage.
     - ``test=reset_edges``: each reset at 16 offsets across a cycle with a transfer under way, the port outputs changing only after clock edges and every beat counted once
     - closed in simulation: the run fails on the earlier RTL (``page_tready`` changed between ``clk_core`` edges, rows delivered twice) and passes on this one; metastability itself is not simulated
   * - R4-2
     - medium
     - A page packet open at a core reset followed 10 host cycles later by a host reset: a flush during the core reset cleared the in-packet flag, so the tail that the source finished after the reset was decoded as a header (a payload beat with byte 0 = 0x03 rewrote eight dictionary words). With the host reset after the core reset's release, the tail was discarded instead, and the page source could not tell which.
     - Every core reset ends an open page packet on both sides. The page source is reset with ``rst_core_n``, as AXI4-Stream has it, and the in-packet flag is gone.
     - ``test=open_packet_resets``: the host reset swept from before the core reset to after its release with a packet open
     - closed: the run fails on the earlier RTL (the page sent after the resets got no trailer) and passes on this one
   * - R4-3
     - high
     - A page taken right behind a dictionary load of 32 payload beats had its records written 64 core cycles (base) or 88 (first ECO) after their beats, because the port took the page while payload entries waited at the queue head for eight cycles each.
     - After the last beat of a dictionary load, ``page_tready`` stays low until the skid buffer and the record queue have been empty for five cycles in a row.
     - ``tests/run_latency.sh``, with beats taken behind a dictionary load
     - closed: 64 cycles on the earlier RTL, at most 7 on this one
   * - R4-4
     - medium
     - A burst that the port takes outside the throughput condition waits in the eight-entry queue: two stride-8 beats of four qualifying records each, taken on consecutive edges, had their last records written 11 and 12 cycles after their beat, against the specification's 10.
     - None in the design. Nothing at the port can tell in time how many records of a beat will qualify. The worst figure is given in the interface specification (Latency) and stays open as a miss.
     - ``tests/run_latency.sh``, with bursts the port accepts, failing above the listed figure
     - open: 28 cycles at most (``latency_burst_cycles`` in ``signoff/pending``)
   * - R4-5
     - medium
     - The threshold swap stages read every positive hold slack as zero, so a round that took the worst hold from +8.5 ps to +0.1 ps was kept.
     - ``hold_slack`` returns the true worst slack over both corners and both scan enable cases.
     - ``tests/hold_slack_test.tcl`` (in CI)
     - closed: fails on the old procedure, passes on the new one
