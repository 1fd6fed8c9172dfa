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

The picture is the final base of run 14, which run 16 built again with the
same routed wire length, with the cells coloured by unit:
the four lanes, the page input and splitter, the record queue and compactor
in the middle, the decoder and host FIFO logic around the four macro stacks,
and the host strip on the east edge.

**Runs 16 and 17 (commits 3799dba to fe13943): the base and both ECO
revisions pass sign-off.** The layout carries four repairs found after
release 1.0: each port closes on the clock edge at which the logic behind
it enters reset, every core reset ends an open page packet on both sides,
the page port waits for a finished dictionary load so that the next page
meets the latency target, and the second ECO compares a signed term on a
coded column unsigned, as the specification has it. Run 16 rebuilt all
three revisions from synthesis, and its base is run 14's again, with the
same routed wire length and every recorded figure within sign-off's record
check (`SIGNOFF PASS pfe: 28 passed`). The ECO stage routes only the nets
whose pins an edit changed, beside the held wiring of every other net. The
first ECO closed in one round (36 nets routed again against our bound of
165, `SIGNOFF PASS pfe_eco1: 28 passed`). Run 16's second ECO missed the
slew limit on two nets that the stage had routed again (up to 346.2 ps at
SS against 320 ps), because the edits had judged them before routing, one
of them a new net with no wire yet. Run 17 added a slew repair to the stage
after its routing rounds, which resized one driver, put one buffer in front
of 24 loads and routed the four nets of those cells again in one round.
The second ECO then passed (`SIGNOFF PASS pfe_eco2: 28 passed`, 345 cells
added or resized, 1,054 nets routed again against 1,735). `make eco2` at
f66bdf2 then built both ECO revisions again from their edits, with the DEF
of each byte for byte the one signed off.
Our own scripts pass on all three but for the flow's own slew margin (one
pin of the base at 304.6 ps against 300 ps, kept by the first ECO and at
305.4 ps in the second) and, on both ECOs, our 1 ps clock comparison, which
sinks on the clock leaves whose flops an ECO changes miss (16 in the first
ECO, up to 3.7 ps, and 50 in the second, up to 3.3 ps).
The clock skew at SS, 61.7 ps on the base and the first ECO and 62.0 ps on
the second, is over the plan's 60 ps target since the clock leaf swaps of
the base's last stage. `make signoff` from a clean checkout has not been
run on these commits. Release 1.0 (commit 8fb6e72, run 08) is the last
release; it lacks these repairs. The misses stand in `signoff/pending`, and
while they are open the design is not signed off.

| Target | Specification | Base (run 16, 3799dba) | First ECO (run 16, 3799dba) | Second ECO, final (run 17, fe13943) |
| --- | --- | --- | --- | --- |
| Size | about 50,000 cells, 12 macros | 50,549 cells at synthesis (buffers and ties aside), `TERMS` = 11; 65,327 after routing (fill and taps aside); 12 macros | 65,331 after routing | 65,655 after routing |
| Core clock, setup at SS, 5% OCV | 889 ps, WNS >= 0; margin target +10 ps | +12.1 ps (sign-off, func) | +12.1 ps (sign-off, func) | +12.3 ps (sign-off, func) |
| Core clock, setup at TT, FF | 889 ps | +149.8 ps at TT, +220.0 ps at FF | +149.6 ps at TT, +220.2 ps at FF | +148.8 ps at TT, +220.1 ps at FF |
| Host port output, setup at SS | 1000 ps | +179.0 ps | +179.0 ps | +179.0 ps |
| Hold at SS, TT and FF | >= 0 | +26.2, +20.2 and +9.0 ps in both modes | +25.9, +20.2 and +9.0 ps in both modes | +26.0, +19.8 and +9.0 ps in both modes |
| Page port budget | 400 ps in and out | port register skew 17.6 ps at SS against 44.45 ps, 14.6 ps at TT | 17.7 ps at SS, 14.6 ps at TT | 17.5 ps at SS, 14.5 ps at TT |
| Host port budget | 500 ps in and out | port register skew 3.3 ps at SS against 50 ps | 3.3 ps at SS | 3.3 ps at SS |
| Outline | 1.6:1, 46% at start | die 206.06 x 128.79 um (1.600:1, 26,539 um2), core 201.74 x 124.47 um, 46.0% at floorplan | unchanged (frozen) | unchanged (frozen) |
| Utilization after routing | | 55.9% | 55.9% | 56.1% |
| Pins | page west, host east | floorplan check passes | unchanged (frozen), check passes | unchanged (frozen), check passes |
| Signal layers | M1 to M7, one third of M7 free | M7 bands from the floorplan script, floorplan check and sign-off routing check pass | unchanged | unchanged |
| SLVT share | at most 25% | 1.6% (1,014 of 65,327) | 1.6% (1,021 of 65,331) | 1.6% (1,039 of 65,655) |
| Static IR drop | 3% per rail | 1.15% on VSS, 0.88% on VDD (estimate: typical-only macro views) | 1.15% on VSS, 0.88% on VDD (estimate) | 1.15% on VSS, 0.88% on VDD (estimate) |
| Clock skew | about 60 ps across `clk_core` at SS (plan) | 61.7 ps (sign-off; over the plan's target) | 61.7 ps (sign-off; over the plan's target) | 62.0 ps (sign-off; over the plan's target) |
| Clock slew at TT | 60 ps (plan: 50 ps) | 57.9 ps worst clock pin (over the plan's target) | 57.9 ps | 57.9 ps |
| Slew, capacitance | 320 ps, Liberty limits; margin target 300 ps | no pin over the limit; worst 304.6 ps at SS (over the margin target, open), 271.4 ps at TT, 285.9 ps at FF | no pin over the limit; worst 304.6 ps at SS, the base's pin on a net that keeps its wire (over the margin target, open), 257.9 ps at TT, 273.1 ps at FF | no pin over the limit; worst 305.4 ps at SS on the base's pin (over the margin target, open), 260.2 ps at TT, 263.5 ps at FF |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass |
| Latency | at most 10 core cycles | 10 under the throughput condition, also right behind a dictionary load (at most 7); up to 28 for bursts that the port takes outside the condition (miss, open, `latency_burst_cycles`) | the same on the patched RTL | the same on the patched RTL |
| Throughput | 1000 beats per kcycle under the throughput condition (interface specification, section Throughput: at most four host beats in any five core cycles) | 1000 on the workload; 979.1 at random selectivity of 20% a record (0.8 records a cycle on average) | 1000 on the workload and on bursts up to the first ECO's rule; 997.8 at random selectivity | the same as the first ECO |
| Bench, coverage, mutants | pass | pass, 100% lines and branches, 29 of 30 mutants killed | pass on the patched RTL, 100% lines and branches, 29 of 30 mutants killed | pass on the patched RTL, 100% lines and branches, 29 of 30 mutants killed |
| ECO reserves | 150 ps on stall-driven enables, 40 ps on term-fed registers | +176.6 and +62.8 ps (flow extraction) | used by the first ECO: +48.6 ps on the stall-driven enables before its repair (flow estimate) | used by the second ECO: +36.5 ps on the term registers and +52.6 ps on the sign inversion paths before its repair (flow estimate, edits of run 16) |
| ECO cells | at most 400 added or resized, 2% moved | | 22 added or resized (15 added, 7 resized, all threshold swaps), 11 removed, none moved | 345 added or resized (324 added, 21 resized), 3 moved (0.005%) |
| Equivalence | each ECO with its changed RTL | pass | pass | pass |
| Rerouted nets | our goal: at most five a changed cell | | 36 nets, at most 165 (pass) | 1,054 nets, at most 1,735 (pass) |

Timing figures that touch the macros rest on their typical-only views and are
estimates. The cell count of the specification (about 50,000) is compared
with synthesis; the locked limits hold the layout to a ceiling of twice that.

## What sign-off leaves out

These notes came with the sign-offs of runs 14 to 17.

- DRC checks a random fifth of the die (55 of its 273 windows of 10 um) in
  each run. Run 14 ran sign-off once on the base and on its second ECO, and
  two more draws on that second ECO; run 15 ran it once on its first ECO,
  run 16 once on each revision, and run 17 once on its second ECO.
  Run 09 drew 29 more sets on release 1.0's final revision and reached 210
  windows, and run 11 reached 197 on its base (maps in those records).
- ASAP7 has no LVS deck, so LVS traces the GDS's metal and vias to the cells'
  pins and extracts no device. The macros have no layout and are taken as
  their LEF pins, in DRC as well.
- Equivalence compares with `scan_en` at 0 and leaves out `scan_out`. Our
  scan shift simulation covers the chains.
- The static IR drop takes ideal supplies at the 13 M9 pin shapes of each
  rail and activity from a simulation without cell delays, so glitch power
  is left out.
- Crossings inside the register-file macro are not seen.
- One mutant of the 30 drawn survives: a term that takes a program beat in
  the first cycle of a core reset. It cannot be seen at the ports, because a
  core reset clears the product masks, so no record qualifies until a whole
  program has been loaded again, and that program's first payload beat
  rewrites the term. Only the scan chains could show it.
- Metastability is not simulated. The bench's `test=reset_edges` holds the
  port rule that the synchronous port enable gives (outputs change only
  after clock edges, every beat at the closing edges counted once).

## Netlist freeze

The base RTL was frozen at bd2ad24 for release 1.0 and changed for release
1.1 at 05e24b5 (the reset synchronizer, the splitter's packet state and the
page port's hold after a dictionary load): 50,549 cells and 7,598 um2 of
standard cells at synthesis and 3,932 um2 of macros. The die is drawn at
1.6:1 from the 46% starting utilization. The second ECO's patch holds the
sign inversion off on a coded column with one sign flop a term in the first
lane, the page's coded flags taken from the splitter's schema register, and
the inversion registered in every lane (design review R3-1).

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
the latency check, the four-state run and the swap stages' hold slack test, the flow through placement with
its constraint, macro and supply checks, the floorplan and scan check and the
SLVT count, `signoff run --early` on the placed database, and the bad inputs
that our own checks must reject. A clean run of `.ci/run` with an empty home
folder took 11.4 minutes on an otherwise idle machine (commit 93643cb), 8.8
minutes at the lowest priority beside the second ECO's build of run 15
(commit f89a6e3), 14.1 minutes held to three cores beside the base build
of run 16 (commit 3799dba), and 13.5 minutes held to three cores beside the
ECO builds of run 17 (commit f66bdf2).

Flow stages: `make synth`, `make scan`, `make floorplan`, `make pdn`,
`make place`, `make cts`, `make groute`, `make route`, `make repair`,
`make final` (with its threshold swaps to the margin targets), `make gds`. Each
stage saves a database in `build/pfe/` and reruns only when the content of its
inputs changes. The base stages run at 12 threads (runs 14 and 16 ran the
last base stage, from fill and extraction on, at 8). `make eco1` and `make eco2`
build the ECO revisions from the routed database of the revision before, at
7 threads. Their routing stage (`flow/scripts/eco_route.sh` with
`eco_route.tcl`, `eco_check.tcl` and `drc_check.tcl`) routes only the nets
whose pins an edit changed, beside the wiring of every other net held as
special wiring, whose boxes carry the shape `COREWIRE` so that the router
takes them as drawn, in rounds of 20 router passes. Held nets that a round's
markers name or that pass within 0.2 um of one, and held nets whose M2 wire
crosses a changed cell, may move in the next round; a pin that the router
finds no access to has its net routed from nothing in a repeat of the round.
A net that the final check still names after it was free to move is routed
from nothing in the next round.
The rounds end when neither the router nor a check with every net regular
finds a marker that the revision before lacks, and fail after 16 rounds.
A slew repair follows (`flow/scripts/eco_slew.sh` with `eco_slew_check.tcl`
and `eco_slew_fix.tcl`). It extracts the routed database and holds every
net that the stage routed again to the 300 ps slew target at both corners,
with each driver given the SLVT twin that the slew stage would give it. A
driver still over takes a size of its own function and threshold twice as
strong, or, where there is none, its loads over the target move behind a
new BUFx12f, and the nets of those cells are routed in the same way, at
most three repairs in all.
Run 16 built the base and the first ECO at commit 3799dba and the second
ECO's routing rounds at 576e1f2, on the edited database that `make eco2` at
3799dba had written. Run 17 ran the slew repair and the steps after it at
fe13943 on that routed second ECO, and then `make eco2` at f66bdf2 built
both ECO revisions again from their edits, with the same DEF, byte for
byte. The check finds no net of the first ECO over the target, so the step
leaves that revision as it was. The full reroute that run
14's ECO revisions used is at commit 114fce6. `make signoff` builds and signs off the base and both
ECO revisions, each followed by our own scripts (`tools/own_checks.sh`), with
sign-off at 8 threads. `make signoff-one CONFIG=... BUILD=... BASE=...` does
one revision, as run 13 did at `SIGNOFF_THREADS=4` beside the next ECO's
build. `make scan-shift` simulates the scan chains and `make trial-eco` times
both ECOs on the placed base. `make eco-source` builds each ECO revision's
patched source tree and `make eco-bench` runs its bench. `make views` writes
and checks the hand-off views (LEF abstract, Liberty at SS, TT and FF,
netlist, SPEF, SDC per mode). `SIGNOFF_ARGS=--record` records a run that is
meant to stand. After each ECO revision, the own checks compare every clock
sink with the revision before (`tools/clock_compare.py`) and hold sign-off's
setup, hold and slew to the margin targets (`tools/margin_check.py`);
`make check-clock-compare-bad` shows the comparison failing on a moved sink,
and `make insertion-table RUN_LABEL=...` writes the insertion tables of the
integration notes from the own checks' reports.
