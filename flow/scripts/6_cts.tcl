source flow/scripts/platform.tcl
read_db $build_dir/5_place.odb
set_dont_use_cells
foreach sdc $sdc_files {
  source $sdc
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder would put every macro on a tree of its own, clocked well
# ahead of the registers that talk to it. Each macro clock pin is therefore
# taken off its net here and given its own leaf on the register tree below.
set macro_pins {}
foreach macro $macro_names {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend macro_pins [list $iterm [[$iterm getNet] getName]]
  }
}
foreach entry $macro_pins {
  [lindex $entry 0] disconnect
}
puts "Macro clock pins taken off the tree: [llength $macro_pins]"

# TREE
# Levels are balanced across the clock gates, because the gated branches are
# otherwise two levels shorter than the free registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# MACRO LEAVES
# Walk down from the net that fed each macro pin, through tree buffers only,
# so a leaf behind a clock gate is never chosen. A leaf is a buffer that drives
# registers. The macro pin gets a buffer of its own beside it, fed from the
# same parent as the nearest leaf, which puts it at the depth of the flop
# leaves.
proc tree_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc ungated_leaves {root} {
  set leaves {}
  set nets [list [list $root 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {$depth + 1}]]
        }
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [tree_buffer [$driver getInst]]} {
        lappend leaves [list [$driver getInst] $depth]
      }
    }
  }
  return $leaves
}

set macro_buffer_master [$db findMaster $macro_clock_buffer]
set index 0
foreach entry $macro_pins {
  lassign $entry iterm root_name
  set macro [$iterm getInst]
  set leaves [ungated_leaves [$block findNet $root_name]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf depth
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set x [expr {[[$macro getBBox] xMin] - round(($macro_halo + 1.0) * $dbu) - [$macro_buffer_master getWidth]}]
  $buffer setLocation $x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Macro leaf: %s/%s on %s beside %s, depth %d, %.1f um" [$macro getName] \
    [[$iterm getMTerm] getName] [$parent getName] [$leaf getName] [expr {$depth + 1}] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# PROPAGATED CLOCKS
# The port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  source $sdc
}
estimate_parasitics -placement
source flow/scripts/stage_reports.tcl
stage_reports 6_cts_tree

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at SS and FF.
# Hold gets a margin for what extraction adds after routing.
repair_timing -setup -skip_pin_swap -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_reports 6_cts
write_db $build_dir/6_cts.odb
