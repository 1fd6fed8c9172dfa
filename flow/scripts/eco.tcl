source flow/scripts/platform.tcl
set eco $::env(ECO)
if {$eco ni {1 2}} {
  error "ECO must be 1 or 2, not $eco"
}
read_db $::env(ECO_BASE)
# Scan flops keep their size from here on. A resized flop is legalized
# again, and rerouting its scan enable net left an unchanged flop's SE pin
# without an access point (DRT-1231).
set_dont_use_cells
set ::clock_tree_built 1
foreach sdc $sdc_files {
  source $sdc
}
set_estimate_rc
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set db [ord::get_db]
set block [ord::get_db_block]
source flow/scripts/scan_procs.tcl
source flow/scripts/eco_edits.tcl
source flow/scripts/route_procs.tcl

# EXTRACTED PARASITICS
# The base's own SPEF is read, because extraction in this session would drop
# the router's patches, and the detailed route below then breaks on nets that
# the ECO never touched. Unchanged nets keep these figures through the
# repair. A net that the ECO creates has none, and the resizer takes it as
# a wire of no length (EST-0027), so the repair works with a setup margin
# and the extraction after routing judges the result. Global-route estimates
# of the whole routed base read about 200 ps optimistic on the stall-driven
# enables, so they are not used here.
set base_spef [file rootname $::env(ECO_BASE)].spef
read_spef -corner slow $base_spef
read_spef -corner fast $base_spef

# STARTING STATE
# Fillers come out first, so that they count neither as moved nor as removed.
remove_fillers
set before [snapshot]
set signatures [net_signatures]

# LOGIC EDITS
# The new cells are legalized with every other cell locked, and new flops
# then take their clock leaf and chain place from their neighbours.
global_route -start_incremental
index_names
eco${eco}_edits
split_slow_scan_enable_loads 40
strengthen_slow_drivers 25 $signatures
legalize $eco_added
hook_up_flops
global_connect
global_route -end_incremental

check_registers $build_dir/1_synth.v

# REPAIR
set figures [eco_figures $build_dir/eco.before_repair.rpt]
puts "Before repair: $figures"
global_route -start_incremental
set repair_cells [repair_eco_cells $eco_added]
legalize $repair_cells
global_connect
global_route -end_incremental
puts "Repair: [llength $repair_cells] cells added or resized"

# LIMITS
# The specification allows at most 400 cells added or resized and 2% of the
# instances moved. The share is taken of the standard cells of the base, as
# sign-off takes it, without macros, taps and fill.
set counts [changes $before]
set instances [standard_cells $before]
puts "Changes from $::env(ECO_BASE): $counts, of $instances standard cells"
set handle [open $build_dir/eco.summary w]
dict for {key value} $counts {
  puts $handle "eco_cells_$key $value"
}
puts $handle "eco_standard_cells $instances"
close $handle
if {[dict get $counts added] + [dict get $counts resized] > 400
    || [dict get $counts moved] > 0.02 * $instances} {
  write_db $build_dir/eco.failed.odb
  error "ECO $eco is over the limits: $counts"
}

# CHANGED NETS
# The nets whose pins changed, the cells that changed, and the gates that the
# ECO's figures are taken through.
write_names $build_dir/eco_route.nets [changed_nets $signatures]
write_names $build_dir/eco_route.cells [changed_cells $before]
write_names $build_dir/eco_figure_gates [expr {$eco == 1 ? $stall_drivers : $flip_gates}]
set handle [open $build_dir/eco.summary a]
puts $handle "eco_repair_cells [llength $repair_cells]"
close $handle
write_db $build_dir/eco_edits.odb

# WIRES
# flow/scripts/eco_route.sh routes the changed nets from here, beside the held
# wiring of every other net.
