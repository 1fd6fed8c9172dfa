# CLOCK TREE WALK
# Nodes are the tree's buffers, inverters and clock gates below a root net.
# Each node knows its input pin, its output net and the latest register or
# macro clock arrival below it.
proc clock_tree_node {inst} {
  return [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

proc clock_node_pins {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
  return [list [$inst findITerm A] [$inst findITerm Y]]
}

proc clock_pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  return [expr {$arrival eq "" ? 0.0 : $arrival}]
}

# Returns a dict: node -> {children sinks latest}, with the sinks of the root
# net under the key "root". Sinks are register and macro clock pins.
proc clock_tree_walk {root_net} {
  set tree {}
  set order {}
  set pending [list [list root $root_net]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry node net
    set children {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_tree_node $inst]} {
        lassign [clock_node_pins $inst] input output
        if {$input ne "NULL" && [$input getNet] eq $net && [$output getNet] ne "NULL"} {
          lappend children $inst
          lappend pending [list $inst [$output getNet]]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
    dict set tree $node [list $children $sinks 0.0]
    lappend order $node
  }

  # Latest arrival below each node, leaves first
  foreach node [lreverse $order] {
    lassign [dict get $tree $node] children sinks
    set latest -1e9
    foreach sink $sinks {
      set latest [expr {max($latest, [clock_pin_arrival $sink])}]
    }
    foreach child $children {
      set latest [expr {max($latest, [lindex [dict get $tree $child] 2])}]
    }
    dict set tree $node [list $children $sinks $latest]
  }
  return [list $tree $order]
}

# DELAY INSERTION
# A delay buffer goes in front of a node's input, beside the node.
proc clock_insert_delay {inst master index} {
  set block [ord::get_db_block]
  while {[$block findInst "clkdly_$index"] ne "NULL" || [$block findNet "clkdly_net_$index"] ne "NULL"} {
    incr index
  }
  lassign [clock_node_pins $inst] input output
  set net [$input getNet]
  set buffer [odb::dbInst_create $block $master "clkdly_$index"]
  set delayed [odb::dbNet_create $block "clkdly_net_$index"]
  $delayed setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $input connect $delayed
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $index
}

# A delay buffer goes between a net and some of its register clock pins,
# at the middle of those registers.
proc clock_insert_sink_delay {sinks master index} {
  set block [ord::get_db_block]
  while {[$block findInst "clkdly_$index"] ne "NULL" || [$block findNet "clkdly_net_$index"] ne "NULL"} {
    incr index
  }
  set net [[lindex $sinks 0] getNet]
  set buffer [odb::dbInst_create $block $master "clkdly_$index"]
  set delayed [odb::dbNet_create $block "clkdly_net_$index"]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  set x 0
  set y 0
  foreach sink $sinks {
    $sink disconnect
    $sink connect $delayed
    lassign [[$sink getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  return $index
}

# Every register and macro clock pin below root_net is pulled toward the
# target arrival by delay buffers in front of the highest node whose whole
# subtree is early. The tree builder also hangs a few registers straight on
# a branch net beside the buffers below it. Such a branch is not early as a
# whole, so its early registers get a delay buffer of their own. Each round
# puts at most one buffer on any path and is timed again before the next,
# so the step needs no model. Sinks later than the target are left as they
# are.
proc clock_balance {root_net target_ps step_ps rounds delay_cell estimate} {
  global clock_delay_index
  if {![info exists clock_delay_index]} {
    set clock_delay_index 0
  }
  set master [[ord::get_db] findMaster $delay_cell]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [clock_tree_walk $root_net] tree order
    set added 0
    set pending [list root]
    while {[llength $pending] > 0} {
      set pending [lassign $pending node]
      lassign [dict get $tree $node] children sinks latest
      if {$node ne "root" && $target_ps - $latest > $step_ps} {
        set clock_delay_index [expr {[clock_insert_delay $node $master $clock_delay_index] + 1}]
        incr added
        continue
      }
      lappend pending {*}$children
      if {[llength $children] == 0} {
        continue
      }
      set early {}
      foreach sink $sinks {
        if {![[[$sink getInst] getMaster] isBlock] && $target_ps - [clock_pin_arrival $sink] > $step_ps} {
          lappend early $sink
        }
      }
      if {[llength $early] > 0} {
        set clock_delay_index [expr {[clock_insert_sink_delay $early $master $clock_delay_index] + 1}]
        incr added
      }
    }
    puts [format "Clock balance %s round %d: %d delay buffers toward %.1f ps" \
      [$root_net getName] $round $added $target_ps]
    incr inserted $added
    if {$added == 0} {
      break
    }
    eval $estimate
  }
  return $inserted
}

# Arrivals of the register clock pins below a root net, sorted
proc clock_register_arrivals {root_net} {
  lassign [clock_tree_walk $root_net] tree order
  set arrivals {}
  foreach node $order {
    foreach sink [lindex [dict get $tree $node] 1] {
      if {![[[$sink getInst] getMaster] isBlock]} {
        lappend arrivals [clock_pin_arrival $sink]
      }
    }
  }
  return [lsort -real $arrivals]
}

# LEAF SLEW
# Every tree buffer whose loads see more than the slew bound is swapped for
# the next larger buffer of the list, twice at most.
proc clock_leaf_upsize {buffers limit_ps} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set changed 0
    foreach root {clk_core clk_host} {
      lassign [clock_tree_walk [$block findNet $root]] tree order
      foreach node $order {
        if {$node eq "root" || ![regexp {^(BUF|INV)} [[$node getMaster] getName]]} {
          continue
        }
        set worst 0.0
        foreach iterm [[[$node findITerm Y] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
          }
        }
        set position [lsearch -exact $buffers [[$node getMaster] getName]]
        if {$worst > $limit_ps && $position >= 0 && $position < [llength $buffers] - 1} {
          $node swapMaster [$db findMaster [lindex $buffers [expr {$position + 1}]]]
          incr changed
        }
      }
    }
    incr swapped $changed
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
  return $swapped
}
