include = "signoff/pfe.limits.toml"
design = "build/eco2/design.json"

[[mode]]
name = "func"
sdc = ["constraints/clocks.sdc", "constraints/test.sdc", "constraints/page_port.sdc", "constraints/host_port.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/clocks.sdc", "constraints/test.sdc", "constraints/page_port.sdc", "constraints/host_port.sdc", "constraints/crossings.sdc"]

[files]
synth = "build/eco2/1_synth.v"
odb = "build/eco2/6_final.odb"
gds = "build/eco2/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by placement, so the scan ports are wired only in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n"]
modes = ["func"]
reason = "asynchronous resets, each entering only the first stage of its own two-flop synchronizer; the domain's reset and port enable flops are both loaded from the synchronizer's output, so no transfer completes once the logic behind a port is in reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_host_n"]
modes = ["scan_shift"]
reason = "the tester holds both resets released while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.core_busy", "u_fifo.flush_done", "u_fifo.flush_request"]
reason = "flush handshake that carries each side's reset state to the other"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.last_flags"]
reason = "last-flag column, read only at rows that the synchronized write pointer shows as written"

# PORTS OUTSIDE THE LOCKED BUDGETS
# The specification budgets the page and host ports in functional mode. The
# scan ports, clocks and resets, and every port in scan shift, take the same
# driver and loads, and the budget of the edge they sit on.
[[timing.port]]
name = "page_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "host_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_L"

# ECO
[frozen]
start = "build/eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["*u_term/signed_compare*", "*u_lane/flip_n*"]
reason = "the signed compare adds flops on existing clock leaves and scan chains: a sign flop for each term of the first lane on its field leaf, and a sign inversion flop for each term of every lane on its input leaf, 55 in all"

# The specification's ECO limits: at most 400 cells added or resized, and at
# most 2% of the instances moved. placed_cells counts the standard cells of
# the final layout, which leaves out the twelve macros, taps and fill.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 400

[[goal]]
figure = "eco_moved_pct"
value = "100 * cells_moved / placed_cells"
max = 2.0

# A late change is judged by how little of the layout it touches. A cell that
# an edit adds, resizes, moves or removes brings at most the signal nets on
# its pins, five for the largest cell that these edits use, so the nets
# routed again are bounded by five times the cells changed.
[[goal]]
figure = "eco_nets_rerouted_excess"
value = "nets_rerouted - 5 * (cells_added + cells_resized + cells_moved + cells_removed)"
max = 0
