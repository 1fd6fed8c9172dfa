source flow/scripts/platform.tcl
read_db $::env(ROUTE_OUT)
set block [ord::get_db_block]
source flow/scripts/route_procs.tcl

# CHECK WITH EVERY NET REGULAR
# The router does not check every rule against special wiring (corner
# spacing between held clock wires and new signal wires reached sign-off in
# an earlier form of this stage), so the routed database is checked again
# with every net regular, in a session of its own. The checker also reports
# a few hundred markers on the revision before, which sign-off's deck passes,
# so only markers that the revision before does not have count. Their nets
# may move in the next round.
set report $::env(ROUTE_CHECK)
file delete $report
drt::check_drc -output_file $report
lassign [new_marker_nets $report $::env(ROUTE_BASE_CHECK)] markers found boxes
set nets {}
foreach net $found {
  if {![$net isSpecial]} {
    lappend nets $net
  }
}
puts "Checker markers: [marker_count $report], [marker_count $::env(ROUTE_BASE_CHECK)] on the revision before,\
  $markers new"
write_names $::env(ROUTE_NETS).check $nets

# ANTENNAS
set antenna_nets [check_antennas -report_file $::env(ROUTE_ANTENNA)]
set handle [open $::env(ROUTE_NETS).checked w]
puts $handle "$markers $antenna_nets"
close $handle
puts "Check: $markers markers on [llength $nets] signal nets, $antenna_nets nets over the antenna rules"
