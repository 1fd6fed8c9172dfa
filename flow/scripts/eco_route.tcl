source flow/scripts/platform.tcl
read_db $::env(ROUTE_IN)
set ::clock_tree_built 1
foreach sdc $sdc_files {
  source $sdc
}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
source flow/scripts/route_procs.tcl

# ONE ROUND
# The nets of the list are routed, and those of the movable list may be
# moved, beside the held wiring of every other net. The nets routed, and the
# held nets named in the markers, are movable in the next round.
set list_file $::env(ROUTE_NETS)
set routed [read_names $list_file net]
set movable [read_names $list_file.movable net]
set cells [read_names $::env(ROUTE_CELLS) inst]
# Nets of pins that the router found no access to in the round before, which
# are routed from nothing in this one
foreach pin [read_pin_nets $::env(ROUTE_PINS)] {
  if {[lsearch -exact $routed $pin] < 0} {
    lappend routed $pin
  }
}
lassign [route_round $routed $movable $cells $::env(ROUTE_DRC) $::env(ROUTE_BASE_CHECK)] routing markers named
write_db $::env(ROUTE_OUT)

write_names $list_file.next {}
write_names $list_file.movable.next [concat $movable $routing $named]
set handle [open $list_file.markers w]
puts $handle $markers
close $handle
puts "Round result: [llength $routing] nets routed, [llength $movable] movable,\
  $markers markers, [llength $named] held nets named in them or with M2 over changed cells"
