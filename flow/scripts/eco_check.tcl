source flow/scripts/platform.tcl
read_db $::env(ROUTE_OUT)
set block [ord::get_db_block]
source flow/scripts/route_procs.tcl

# CHECK WITH EVERY NET REGULAR
# The router does not check every rule against special wiring (corner
# spacing between held clock wires and new signal wires reached sign-off in
# an earlier form of this stage), so the routed database is checked again
# with every net regular, in a session of its own. The nets of any marker are
# routed in the next round.
set report $::env(ROUTE_CHECK)
file delete $report
drt::check_drc -output_file $report
set markers [marker_count $report]
set nets {}
foreach net [marker_nets $report] {
  if {![$net isSpecial]} {
    lappend nets $net
  }
}
write_names $::env(ROUTE_NETS).check $nets

# ANTENNAS
set antenna_nets [check_antennas -report_file $::env(ROUTE_ANTENNA)]
set handle [open $::env(ROUTE_NETS).checked w]
puts $handle "$markers $antenna_nets"
close $handle
puts "Check: $markers markers on [llength $nets] signal nets, $antenna_nets nets over the antenna rules"
