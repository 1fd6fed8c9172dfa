# Colac-PFE

Colac-PFE is the predicate filter engine of a computational-storage SSD
controller. Database pages arrive LDPC-corrected from the sixteen flash
channels on a 256-bit AXI4-Stream page port. The engine splits each beat into
one, two or four records, evaluates a predicate program of `TERMS` range or
masked-equality terms on every record in four lanes, compacts the qualifying
records into an eight-entry queue, expands their dictionary-coded columns
through eight single-port SRAMs and sends them out of a 256-bit host port
through a two-clock FIFO of four register-file macros. The block is closed flat
in ASAP7 at 1.125 GHz (`clk_core`, 889 ps) with an asynchronous 1.0 GHz host
clock (`clk_host`).

![Routed base, cells coloured by unit](runs/pfe_final.png)

The picture is the final base of run 06, which run 08 rebuilt with the same
figures, with the cells coloured by unit:
the four lanes, the page input and splitter, the record queue and compactor
in the middle, the decoder and host FIFO logic around the four macro stacks,
and the host strip on the east edge.

**Release 1.0 (built from commit 8fb6e72): the base and both ECO revisions
are signed off.** One `make -j3 signoff SIGNOFF_ARGS=--record` from a clean
checkout of that commit, with an empty build folder (run 08), rebuilt the frozen RTL of
bd2ad24 to GDS, built the first ECO on the routed base and the second, final
one on the routed first ECO, and ended `SIGNOFF PASS` on `signoff/pfe.toml`,
`signoff/pfe_eco1.toml` and `signoff/pfe_eco2.toml`, with our own scripts
passing after each. Its figures are those of runs 06 and 07, in which the
base and the ECO revisions were first closed.

**Release 1.1 is in progress and not signed off.** It finishes every
revision to margin targets inside the sign-off limits, at least +10 ps of
setup at SS in both modes and no signal pin over 300 ps of slew at any
corner (derived in the implementation plan, section Timing budget), routes an
ECO on the nets whose pins it changes and holds every other net's wiring,
and its own checks hold every ECO revision's clock sinks within 1 ps of the
revision before. Run 10 rebuilt the base's final stages on run 08's routed
database with the flow of this release: the base signs off at +13.8 ps of
setup (`SIGNOFF PASS`, recorded in `runs/signoff.csv`), but 17 pins stay
between 300 and 303.2 ps of slew, because their three drivers are SLVT
already and a stronger cell would need its nets routed again, which the
margin stage does not do yet. Run 11 rebuilt that base from a clean
checkout of ecdac2c with an empty build folder, the same to the byte, and
built the first ECO with the new routing stage (run 11 record):
it routed the 121 nets whose pins the edits changed, beside the held
wiring of the other 65,715, and brought the router's markers down from 17
to 4 in four rounds, but then stopped on four shorts between routed nets
that no held net was named in. Held nets near such markers now become free
to move as well, but a trial of that form freed 363 more nets in two rounds
and ended with 12 markers, so the stage does not yet close the first ECO
and no revision routed by it has been signed off. At this commit
`make eco1` stops in that stage, so `make signoff` does not complete;
release 1.0 (8fb6e72) builds and signs off all three revisions.
The second ECO has not been built with this flow, so the final revision in
the table is release 1.0's, and no clean-checkout `make signoff` of
release 1.1 has run. The misses stand in `signoff/pending`.

| Target | Specification | Base (run 10, 21d58c8, on run 08's routing; rebuilt the same from a clean checkout of ecdac2c in run 11) | Final revision, ECO 2 (run 08, 8fb6e72) |
| --- | --- | --- | --- |
| Size | about 50,000 cells, 12 macros | 50,533 cells at synthesis (buffers and ties aside), `TERMS` = 11; 65,634 after routing (fill and taps aside); 12 macros | 65,905 after routing |
| Core clock, setup at SS, 5% OCV | 889 ps, WNS >= 0; margin target +10 ps | +13.8 ps (sign-off, func) | +7.1 ps (sign-off, func) |
| Core clock, setup at TT, FF | 889 ps | +161.9 ps at TT, +232.2 ps at FF | +163.2 ps at TT, +232.9 ps at FF |
| Host port output, setup at SS | 1000 ps | +163.7 ps | +161.4 ps |
| Hold at SS, TT and FF | >= 0 | +10.8, +9.3 and +8.5 ps in both modes | +11.8, +10.5 and +9.4 ps in both modes |
| Page port budget | 400 ps in and out | port skew 13.9 ps at SS against 44.5 ps | port skew 13.5 ps at SS against 44.5 ps |
| Host port budget | 500 ps in and out | port skew 7.8 ps at SS against 50 ps | port skew 8.1 ps at SS against 50 ps |
| Outline | 1.6:1, 46% at start | die 206.06 x 128.79 um (1.600:1, 26,539 um2), core 201.74 x 124.47 um, 46.0% at floorplan | unchanged (frozen) |
| Utilization after routing | | 56.0% | 56.1% |
| Pins | page west, host east | floorplan check passes | unchanged (frozen), check passes |
| Signal layers | M1 to M7, one third of M7 free | 1,078 of 3,220 M7 tracks reserved (33.5%), no overflow | unchanged |
| SLVT share | at most 25% | 1.9% (1,224 of 65,634) | 1.7% (1,110 of 65,905) |
| Static IR drop | 3% per rail | 1.15% on VSS, 0.88% on VDD (estimate: typical-only macro views) | 1.15% on VSS, 0.88% on VDD (estimate) |
| Clock skew | about 60 ps across `clk_core` at SS | 46.1 ps (sign-off) | 45.5 ps (sign-off) |
| Clock slew at TT | 60 ps | 38.4 ps worst clock pin | 38.6 ps worst clock pin |
| Slew, capacitance | 320 ps, Liberty limits; margin target 300 ps | no pin over the limit at any corner; worst 303.2 ps at SS (17 pins over the target, open), 279.6 ps at TT, 293.9 ps at FF | no pin over at any corner, worst 319.7 ps at SS |
| DRC, LVS | no error beyond a stock block's | pass | pass |
| Latency | at most 10 core cycles | 10 (worst case and workload maximum) | 10 (on the patched RTL) |
| Throughput | 1000 beats per kcycle under the throughput condition (interface specification, section Throughput: at most four host beats in any five core cycles) | 1000 on the workload; 978.4 at random selectivity of 20% a record (0.8 records a cycle on average) | 1000 on the workload; 996.1 at random selectivity |
| Bench, coverage, mutants | pass | pass, 100% lines and branches | pass on the patched RTL |
| ECO reserves | 150 ps on stall-driven enables, 40 ps on term-fed registers | +200.8 and +81.5 ps (flow extraction) | used by the ECOs: +8.4 ps on the stall-driven enables after ECO 1, +24.5 ps on the qualify registers after ECO 2 (flow extraction) |
| ECO cells | at most 400 added or resized, 2% moved | | ECO 1: 111 changed (15 added, 95 resized), 54 moved (0.08%); ECO 2: 277 changed (267 added, 10 resized), 5 moved (0.01%) |
| Equivalence | each ECO with its changed RTL | | pass for both ECOs; in the final netlist against its RTL, 8 of about 34,900 compare points rest on 20,000 random cycles and are not proved |

The first ECO revision of release 1.0 met every target too: setup +5.5 ps,
hold +9.4 ps, worst slew 316.8 ps at SS, clock slew 40.5 ps at TT, IR drop
1.15% and 0.88% (run 08, 8fb6e72). Run 10 built the first ECO again on the
new base with the flow of commit 21d58c8 (42 cells added or resized, 14
moved) and signed it off (`SIGNOFF OPEN pfe_eco1: 28 passed; open: goals`):
setup +17.2 ps at SS, hold +11.3, +10.1 and +8.9 ps, worst slew 299.8 ps at
SS, 238.7 at TT and 250.3 at FF, so it meets the margin targets. It still
routed 39,125 nets again, and 3,146 clock sinks moved by more than 1 ps.

Timing figures that touch the macros rest on their typical-only views and are
estimates. The cell count of the specification (about 50,000) is compared
with synthesis; the locked limits hold the layout to a ceiling of twice that.

## What sign-off leaves out

`SIGNOFF PASS` came with these notes, the same on all three configurations
of run 08. Run 09 drew more DRC windows and more mutants on the same
databases, and ran bench, gate simulation, coverage and mutants of all three
configurations again with the extended bench, all passing. With that bench,
the whole sign-off then ran again on run 08's databases at commit f88e6c2
and ended `SIGNOFF PASS` on all three configurations, its figures within 2%
of `runs/signoff.csv`, with our own scripts passing.

- DRC checks a random fifth of the die (55 of its 273 windows of 10 um) in
  each run. Run 09 drew 29 more sets on the final revision and eight on the
  base, all clean. On the final revision they reached 210 of the windows,
  nearly all of the cell area west of the macro stacks. Windows over the
  eastern stacks and the east strip were seldom drawn, and 63 windows stay
  unchecked. On release 1.1's base (run 10's, rebuilt the same in run 11),
  run 10's sign-off draw and thirteen draws of run 11 passed and reached
  197 windows (map in the run 11 record); the base has had fewer draws than
  the final revision, and the first ECO none on a database of the new
  routing stage.
- ASAP7 has no LVS deck, so LVS traces the GDS's metal and vias to the cells'
  pins and extracts no device. The macros have no layout and are taken as
  their LEF pins, in DRC as well.
- Equivalence compares with `scan_en` at 0 and leaves out `scan_out`. Our
  scan shift simulation covers the chains. In the comparison of the final
  netlist with the RTL, 8 of about 34,900 compare points (tag bits 8 and 9 of
  the edge 2 and edge 3 registers of lanes 2 and 3) rest on 20,000 random
  cycles and are not proved.
- The static IR drop takes ideal supplies at the 13 M9 pin shapes of each
  rail and activity from a simulation without cell delays, so glitch power
  is left out.
- The clearing of each port enable straight from its raw reset is a crossing
  listed with its reason and not verified by the tool. Crossings inside the
  register-file macro are not seen.
- One mutant of the 30 drawn survives: a term that takes a program beat in
  the first cycle of a core reset. It cannot be seen at the ports, because a
  core reset clears the product masks, so no record qualifies until a whole
  program has been loaded again, and that program's first payload beat
  rewrites the term. Only the scan chains could show it. Run 09's second
  draw found a FIFO fullness mutant that the bench missed, and the host reset
  run was extended to catch it (27f443f). Its other survivor, an abort
  trailer written in the first cycle of a core reset, is also invisible at
  the ports, as the run record explains.

## Netlist freeze

The RTL is frozen at bd2ad24: 50,533 cells and 7,590 um2 of standard cells
at synthesis and 3,932 um2 of macros. The die is drawn at 1.6:1 from the 46%
starting utilization. The second ECO's patch changed twice after freeze: its
coded-column gating was withdrawn to meet the 400-cell limit, so a signed
term on a coded column with bounds outside the codes now compares in two's
complement (design review R3-1), and its RTL inverts bit 31 wherever the term
uses it, which the equivalence check needs. The base RTL is unchanged.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `pfe` |
| `models/` | behavioural models of the two macros and of the kit cells that the RTL instantiates, for our own simulations |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model |
| `constraints/` | SDC by clock and interface, for the modes `func` and `scan_shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `tools/`, `tests/` | our own checks and their test inputs |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (reStructuredText) |
| `runs/` | run table, run records and the layout picture |

## Building and testing

The tools that the project needs are Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's
sign-off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/pfe.toml --only lock,design,bench,coverage,mutants`,
the latency check and the four-state run, the flow through placement with
its constraint, macro and supply checks, the floorplan and scan check and the
SLVT count, `signoff run --early` on the placed database, and the bad inputs
that our own checks must reject. A clean run of `.ci/run` with an empty home
folder took 10.5 minutes with `THREADS=8` on an otherwise idle machine
(commit 66550ff), 18 minutes with `THREADS=4` beside another build
(commit 8fb6e72, run 08), 12.3 minutes beside an ECO build (commit
d09b71b, run 10), and 13.8 minutes with `THREADS=8` on an otherwise idle
machine (commit f027482, run 11).

Flow stages: `make synth`, `make scan`, `make floorplan`, `make pdn`,
`make place`, `make cts`, `make groute`, `make route`, `make repair`,
`make final` (with its threshold swaps to the margin targets), `make gds`. Each stage saves a
database in `build/pfe/` and reruns only when the content of its inputs
changes. `make eco1` and `make eco2` build the ECO revisions from the routed
database of the revision before, routing only the nets whose pins the edits
change beside the held wiring of every other net (`flow/scripts/eco_route.sh`,
one routing round a process). Its checks of the whole layout with every net
regular take about 30 GB of memory each. `make signoff` builds and signs off the base
and both ECO revisions, each followed by our own scripts
(`tools/own_checks.sh`). With `make -j3 signoff` the sign-off of each
revision runs while the next ECO is built (8 threads for sign-off and 7 for
an ECO). `make signoff-one CONFIG=... BUILD=... BASE=...` does one revision. `make scan-shift` simulates the scan chains and
`make trial-eco` times both ECOs on the placed base.
`make eco-source` builds each ECO revision's patched source tree and
`make eco-bench` runs its bench. `make views` writes and checks the hand-off
views (LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode).
`make signoff SIGNOFF_ARGS=--record` records a run that is meant to stand.
After each ECO revision, the own checks compare every clock sink with the
revision before (`tools/clock_compare.py`) and hold sign-off's setup, hold
and slew to the margin targets (`tools/margin_check.py`);
`make check-clock-compare-bad` shows the comparison failing on a moved sink,
and `make insertion-table RUN_LABEL=...` writes the insertion tables of the
integration notes from the own checks' reports.
