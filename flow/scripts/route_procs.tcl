# ECO ROUTING
# Only the nets whose pins an edit changed are routed. Every other net keeps
# its wiring exactly: for the route it is copied into special wiring of the
# same shapes, which the router takes as fixed, and afterwards the copy is
# dropped and the original wire attached again. The stage does not ask how
# the pins changed, so it serves an edit that places new cells as well as
# one that only reconnects placed spares.

# NET SIGNATURES
# A net is routed again when its pins, or the master, place or orientation of
# a cell on them, differ from the revision before.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_signatures {} {
  global block
  set signatures {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}

proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# A net left with one pin loses its wire and is not routed.
proc changed_nets {signatures} {
  global block
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set same [expr {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]}]
    if {$same && [$net getWire] ne "NULL"} {
      continue
    }
    if {[pin_count $net] < 2} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    lappend changed $net
  }
  return $changed
}

# CELLS UNDER HELD WIRES
# A held wire that reaches down to M1 where a changed cell now stands would
# short its pins, so such a net is routed too. A held M2 wire over a changed
# cell takes the tracks from which the router reaches the cell's M1 pins, and
# markers against such wires stayed through every pass of a round (run 15), so
# such a net stays regular with its wire and the router may move it. Boxes
# are binned on a 2 um grid for the search.
set bin_size 2000

proc cell_bins {insts} {
  global bin_size
  set bins {}
  foreach inst $insts {
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    for {set x [expr {$left / $bin_size}]} {$x <= $right / $bin_size} {incr x} {
      for {set y [expr {$bottom / $bin_size}]} {$y <= $top / $bin_size} {incr y} {
        dict lappend bins $x,$y [list $left $bottom $right $top]
      }
    }
  }
  return $bins
}

proc over_cells {bins left bottom right top} {
  global bin_size
  for {set x [expr {$left / $bin_size}]} {$x <= $right / $bin_size} {incr x} {
    for {set y [expr {$bottom / $bin_size}]} {$y <= $top / $bin_size} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach box [dict get $bins $x,$y] {
        lassign $box cell_left cell_bottom cell_right cell_top
        if {$left < $cell_right && $right > $cell_left && $bottom < $cell_top && $top > $cell_bottom} {
          return 1
        }
      }
    }
  }
  return 0
}

# HELD WIRING
# Segments and vias come from the path iterator, which applies the layer
# width, the non-default rule and the end extensions. It hides the router's
# patches (RECT), and the decoder cannot hand them to Tcl, so they are read
# from a DEF of the same database.
# The router extends both ends of a special box of shape NONE by half its
# width, so a held wire looked longer to it than to the checker, and the
# corners at its true ends went unchecked. The boxes are therefore given a
# shape (COREWIRE) that the router takes as drawn.
proc wire_patches {def_file} {
  set pattern {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)}
  set patches {}
  set handle [open $def_file]
  while {[gets $handle line] >= 0 && ![string match "NETS *" $line]} {}
  set net ""
  while {[gets $handle line] >= 0 && ![string match "END NETS*" $line]} {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    }
    set count [regexp -all {RECT} $line]
    if {$count == 0} {
      continue
    }
    set matches [regexp -all -inline $pattern $line]
    if {[llength $matches] != 8 * $count} {
      close $handle
      error "unread patch in net $net: $line"
    }
    foreach {all layer x y left bottom right top} $matches {
      dict lappend patches $net [list $layer [expr {$x + $left}] [expr {$y + $bottom}] \
        [expr {$x + $right}] [expr {$y + $top}]]
    }
  }
  close $handle
  return $patches
}

# Returns the held entry; "route" when a shape on M1 or V1 lies over a
# changed cell and the net is to be routed instead; "move" when no such shape
# does but an M2 wire does, and the net is to stay movable.
proc copy_to_special {net patches bins} {
  set tech [[ord::get_db] getTech]
  set wire [$net getWire]
  set boxes {}
  set over_m2 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set low [[$via getBottomLayer] getName]
        lappend boxes [list via $via [$point getX] [$point getY]]
      } else {
        set low [[$shape getTechLayer] getName]
        lappend boxes [list wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {$low eq "M1" && [over_cells $bins [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        return route
      }
      if {!$over_m2 && $low eq "M2" && ![$shape isVia]
          && [over_cells $bins [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set over_m2 1
      }
    }
  }
  if {$over_m2} {
    return move
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    if {[lindex $box 0] eq "via"} {
      lassign $box kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $box kind layer left bottom right top
      odb::dbSBox_create $swire $layer $left $bottom $right $top COREWIRE
    }
  }
  foreach patch $patches {
    lassign $patch layer left bottom right top
    odb::dbSBox_create $swire [$tech findLayer $layer] $left $bottom $right $top COREWIRE
  }

  # The router reads the guides of every net and stops on those of a special
  # net, so they are kept aside until the wire is attached again.
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $wire detach
  $net setSpecial
  return [list $net $wire $guides]
}

proc attach_wire {entry} {
  lassign $entry net wire guides
  $net destroySWires
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper term
    set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $term
  }
}

# ACCESS POINTS
# The router stores the pin access of the revision before in the database.
# Loaded again beside held special wiring, it crashed when writing the new
# access points back (in dbITerm::setAccessPoint), so every stored access
# point is cleared and the router computes them all afresh, as on a database
# read from DEF.
proc clear_access_points {} {
  global block
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set index [$inst getPinAccessIdx]
    if {![dict exists $masters $master] || [dict get $masters $master] < $index} {
      dict set masters $master $index
    }
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {master last} $masters {
    for {set index 0} {$index <= $last} {incr index} {
      $master clearPinAccess $index
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach point [$bpin getAccessPoints] {
        odb::dbAccessPoint_destroy $point
      }
    }
  }
}

# MARKERS
# The router's report and the checker's report give each marker's sources
# as net:NAME.
proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "unread marker report $report"
  }
  return $count
}

# Each marker as its type, layer and box, with the nets that it names
proc read_markers {report} {
  set markers {}
  if {![file exists $report]} {
    return $markers
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set entries [regexp -all -inline -line {^\s*violation type:.*$\n(?:^\s*srcs:.*$\n)?(?:^.*bbox.*$)} $text]
  if {[llength $entries] != [marker_count $report]} {
    error "unread marker in $report"
  }
  foreach entry $entries {
    if {![regexp {violation type:\s*([^\n]*?)\s*\n} $entry -> type]
        || ![regexp {bbox = (.*) on Layer (\S+)} $entry -> box layer]} {
      error "unread marker in $report: $entry"
    }
    set nets [regexp -all -inline {net:\S+} $entry]
    lappend markers [list "$type|$layer|$box" $nets]
  }
  return $markers
}

# Nets of the markers of one report that the other report does not have
proc new_marker_nets {report base_report} {
  global block
  set known {}
  foreach marker [read_markers $base_report] {
    dict set known [lindex $marker 0] 1
  }
  set count 0
  set nets {}
  set boxes {}
  foreach marker [read_markers $report] {
    lassign $marker key names
    if {[dict exists $known $key]} {
      continue
    }
    incr count
    if {![regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $key -> left bottom right top]} {
      error "unread marker box in $report: $key"
    }
    lappend boxes [list $left $bottom $right $top]
    foreach name $names {
      set name [string range $name 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "marker names an unknown net $name"
      }
      dict set nets $net 1
    }
  }
  return [list $count [dict keys $nets] $boxes]
}

# Held nets with a shape within the given distance (um) of a marker. Two
# routed nets can short where the held wiring around them leaves neither a
# way out, and then no marker names the held net that is in the way.
proc held_nets_near {held boxes distance} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set areas {}
  foreach box $boxes {
    lassign $box left bottom right top
    lappend areas [list [expr {round(($left - $distance) * $dbu)}] [expr {round(($bottom - $distance) * $dbu)}] \
      [expr {round(($right + $distance) * $dbu)}] [expr {round(($top + $distance) * $dbu)}]]
  }
  set near {}
  dict for {net entry} $held {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set x0 [$sbox xMin]
        set y0 [$sbox yMin]
        set x1 [$sbox xMax]
        set y1 [$sbox yMax]
        foreach area $areas {
          lassign $area left bottom right top
          if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
            lappend near $net
            break
          }
        }
        if {[llength $near] > 0 && [lindex $near end] eq $net} {
          break
        }
      }
    }
  }
  return [lsort -unique $near]
}

proc marker_nets {report} {
  global block
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set handle [open $report]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      close $handle
      error "marker names an unknown net $name"
    }
    dict set nets $net 1
  }
  close $handle
  return [dict keys $nets]
}

# ROUTE
# One round takes the wires off the nets of the routed set and routes them
# globally while every other net still has its wire, so that the guides
# avoid the held wiring. It then holds every other net but the movable ones,
# routes in detail and attaches the held wires again. A movable net keeps its
# wire and guides as a regular net, which the router may move where a new
# route needs the room. After the first round every routed net is movable,
# so that a round goes on from the wires of the round before.
#
# The router keeps its view of the design between calls in one session and
# does not follow nets that turn special or regular, so a second round in the
# same session read stale pins (DRT-0218). Each round therefore runs in a
# process of its own. Markers that the revision before has as well (see
# eco_check.tcl) are not counted. Returns the nets routed, the markers left,
# and the held nets that they name together with those made movable over
# changed cells.
proc route_round {routed movable cells drc_report base_report} {
  global block build_dir eco_route_iterations
  set routing {}
  foreach net $routed {
    dict set routing $net 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set moving {}
  foreach net $movable {
    if {![dict exists $routing $net]} {
      dict set moving $net 1
    }
  }
  if {[dict size $routing] > 0} {
    global_route -allow_congestion -verbose
  }

  write_def $build_dir/eco_route.held.def
  set patches [wire_patches $build_dir/eco_route.held.def]
  file delete $build_dir/eco_route.held.def
  set bins [cell_bins $cells]
  set held {}
  set under_cells 0
  set over_cells {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routing $net]
        || [dict exists $moving $net]} {
      continue
    }
    set net_patches {}
    if {[dict exists $patches [$net getName]]} {
      set net_patches [dict get $patches [$net getName]]
    }
    set entry [copy_to_special $net $net_patches $bins]
    if {$entry eq "route"} {
      odb::dbWire_destroy [$net getWire]
      dict set routing $net 1
      incr under_cells
      continue
    }
    if {$entry eq "move"} {
      dict set moving $net 1
      lappend over_cells $net
      continue
    }
    dict set held $net $entry
  }
  puts "Held [dict size $held] nets as special wiring; routing [dict size $routing], $under_cells of them\
    over changed cells; [dict size $moving] movable, [llength $over_cells] of them with M2 over changed cells"

  clear_access_points
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter $eco_route_iterations -verbose 1
  lassign [new_marker_nets $drc_report $base_report] markers nets boxes
  puts "Route round: [dict size $routing] nets routed, [dict size $moving] movable,\
    [marker_count $drc_report] markers, $markers of them not on the revision before"

  set named {}
  foreach net $nets {
    if {[dict exists $held $net]} {
      lappend named $net
    }
  }
  set near [held_nets_near $held $boxes 0.2]
  puts "Held nets named in the markers: [llength $named], within 0.2 um of them: [llength $near]"
  set named [lsort -unique [concat $named $near $over_cells]]
  dict for {net entry} $held {
    attach_wire $entry
  }
  return [list [dict keys $routing] $markers $named]
}

proc read_names {path kind} {
  global block
  set objects {}
  set handle [open $path]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object eq "NULL"} {
      close $handle
      error "no $kind $name in the database ($path)"
    }
    lappend objects $object
  }
  close $handle
  return $objects
}

# The nets of the pins (INSTANCE/PIN) that a file lists
proc read_pin_nets {path} {
  global block
  set nets {}
  set handle [open $path]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]] eq "NULL"
        || [set net [$iterm getNet]] eq "NULL"} {
      close $handle
      error "no pin $name on a net in the database ($path)"
    }
    lappend nets $net
  }
  close $handle
  return $nets
}

proc write_names {path objects} {
  set handle [open $path w]
  foreach object $objects {
    puts $handle [$object getName]
  }
  close $handle
}

# Cells that an edit added, resized or moved
proc changed_cells {before} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend cells $inst
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location
        || [$inst getOrient] ne $orient} {
      lappend cells $inst
    }
  }
  return $cells
}
