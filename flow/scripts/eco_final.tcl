source flow/scripts/platform.tcl
set eco $::env(ECO)
read_db $build_dir/eco_route.odb
set ::clock_tree_built 1
foreach sdc $sdc_files {
  source $sdc
}
set db [ord::get_db]
set block [ord::get_db_block]
source flow/scripts/scan_procs.tcl
source flow/scripts/eco_edits.tcl
source flow/scripts/route_procs.tcl

if {![design_is_routed]} {
  error "unrouted nets remain"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL FILES
# The database and DEF are written before extraction, which would drop the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef
source flow/scripts/stage_reports.tcl
stage_reports 6_final

# ECO FIGURES
index_names
set gates [read_names $build_dir/eco_figure_gates inst]
set stall_drivers $gates
set flip_gates $gates
set figures [eco_figures $build_dir/eco.rpt]
set routed [read_names $build_dir/eco_route.routed net]
set nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr nets
  }
}
set handle [open $build_dir/6_final.summary a]
puts $handle "eco $eco"
puts $handle [exec cat $build_dir/eco.summary]
puts $handle "eco_nets_released [llength $routed]"
puts $handle "routed_nets $nets"
dict for {key value} $figures {
  puts $handle "$key $value"
}
close $handle
puts [exec cat $build_dir/6_final.summary]
