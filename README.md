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

The picture is the routed base of run 02, with the cells coloured by unit:
the four lanes (red, orange, green, purple), the page input and splitter
(blue), the record queue (cyan) and compactor (black) in the middle, the
decoder (dark orange) and host FIFO logic (green) around the four macro
stacks, and the host strip on the east edge.

**The design is not signed off.** The first whole sign-off run (run 02, on a
routed base whose RTL predates the term-path change of commit bd2ad24) ended
SIGNOFF FAIL with 22 checks passed and 7 failed. Every failing item stands in
`signoff/pending` with its figure. The base will be routed again from the
current RTL before netlist freeze.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Size | about 50,000 cells, 12 macros | 50,533 cells at synthesis (buffers and ties aside), `TERMS` = 11; 12 macros | 04, bd2ad24 |
| Core clock, setup at SS, 5% OCV | 889 ps, WNS >= 0 | +2.2 ps placed (ideal clocks); -168.9 ps routed and extracted | 04, bd2ad24; 02, 605ed99 |
| Host clock, setup at SS | 1000 ps | +44 ps routed and extracted | 02, 605ed99 |
| Hold at SS and FF | >= 0 | -8.2 ps SS, -26.2 ps FF (queue scan links) | 02, 605ed99 |
| Page port budget | 400 ps in and out | sign-off sdc and constrained checks pass | 02, 605ed99 |
| Host port budget | 500 ps in and out | sign-off sdc and constrained checks pass | 02, 605ed99 |
| Outline | 1.6:1, 46% at start | core 200.23 x 125.28 um, 46.0% at floorplan | 04, bd2ad24 |
| Utilization after routing | | 58.4% | 02, 605ed99 |
| Pins | page west, host east | floorplan check passes | 04, bd2ad24 |
| Signal layers | M1 to M7, one third of M7 free | 1,050 of 3,157 M7 tracks reserved (33.3%), no overflow | 02, 605ed99 |
| SLVT share | at most 25% | 3.3% of cells after routing | 02, 605ed99 |
| Static IR drop | 3% per rail | 3.24% on VDD (estimate: typical-only macro views) | 02, 605ed99 |
| Clock slew at TT | 60 ps | 73.8 ps at 2 of 9,814 pins; macro clock pins 41 ps | 02, 605ed99 |
| DRC, LVS | no error beyond a stock block's | LVS passes; 42 M4.W.3 markers at the west pins | 02, 605ed99 |
| Latency | at most 10 core cycles | 10 (worst case and workload maximum) | bench, bd2ad24 |
| Throughput | 1000 beats per kcycle | 1000 (random selectivity: 978.4) | bench, bd2ad24 |
| Bench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | pass, 100% lines and branches, 29 of 30 and 20 of 20 | CI, bd2ad24 |
| First ECO reserve | >= 150 ps on stall-driven enables | base +322 ps; trial first ECO +100 ps | 04, bd2ad24 |
| Second ECO reserve | 40 ps on term-fed registers | +72 ps; trial second ECO +29.8 ps | 04, bd2ad24 |

Timing figures that touch the macros rest on their typical-only views and are
estimates. The ECOs themselves have not been applied yet.

## Netlist freeze

We propose to freeze the RTL at bd2ad24: 50,533 cells and 7,590 um2 of
standard cells at synthesis, 3,932 um2 of macros, and a core of
200.23 x 125.28 um (die 204.55 x 129.60 um) from the 46% starting
utilization. The open items before freeze are the routed timing, hold,
slew, clock slew, IR and pin-width misses in `signoff/pending`.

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
that our own checks must reject. A clean run took 15 minutes.

Flow stages: `make synth`, `make scan`, `make floorplan`, `make pdn`,
`make place`, `make cts`, `make groute`, `make route`, `make final`,
`make gds`. Each stage saves a database in `build/pfe/` and reruns only when
the content of its inputs changes. `make signoff` runs the whole sign-off and
our own scripts on the final database. `make scan-shift` simulates the scan
chains and `make trial-eco` times both ECOs on the placed base.
