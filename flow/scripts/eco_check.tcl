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
# A signal net that was free to move in the round and still has a marker is
# one that the router takes as clean, so moving it again changes nothing: it
# is routed from nothing in the next round. Clock nets stay movable, so that
# the signal net beside them gives way.
set free {}
foreach net [concat [read_names $::env(ROUTE_NETS) net] [read_names $::env(ROUTE_NETS).movable net]] {
  dict set free $net 1
}
set nets {}
set reroute {}
foreach net $found {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $free $net] && [$net getSigType] ne "CLOCK"} {
    lappend reroute $net
  } else {
    lappend nets $net
  }
}
puts "Checker markers: [marker_count $report], [marker_count $::env(ROUTE_BASE_CHECK)] on the revision before,\
  $markers new; [llength $reroute] of their nets were free to move and are routed from nothing next"
write_names $::env(ROUTE_NETS).check $nets
write_names $::env(ROUTE_NETS).reroute $reroute

# ANTENNAS
set antenna_nets [check_antennas -report_file $::env(ROUTE_ANTENNA)]
set handle [open $::env(ROUTE_NETS).checked w]
puts $handle "$markers $antenna_nets"
close $handle
puts "Check: $markers markers on [expr {[llength $nets] + [llength $reroute]}] signal nets, $antenna_nets nets over the antenna rules"
