source flow/scripts/platform.tcl
read_db $build_dir/7_route.odb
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
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The routed stage's SPEF is read over a placement estimate. Unchanged nets
# keep their extracted figures, and a net that the repair changes is estimated
# again from its Steiner tree with the scaled wire values. A global-route
# estimate cannot serve here, because the routes loaded back from the routed
# database miss pins (RSZ-0074 in repair_design).
estimate_parasitics -placement
read_spef -corner slow $build_dir/7_route.spef
read_spef -corner fast $build_dir/7_route.spef
source flow/scripts/stage_reports.tcl
source flow/scripts/eco_reserve.tcl
stage_reports 7_repair_before
report_eco_reserves 7_repair_before

# NOTHING TO REPAIR
# A routed database that already meets setup in the functional mode, hold in
# both modes and the slew, capacitance and fanout limits is passed on as it
# is.
set_case_analysis 0 [get_ports scan_en]
set setup_slack [worst_slack -max -corner slow]
unset_case_analysis [get_ports scan_en]
set hold_slack [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
  + [sta::max_fanout_violation_count]}]
puts [format "Routed database: setup %.1f ps, hold %.1f ps, %d slew, capacitance and fanout violations" \
  $setup_slack $hold_slack $electrical]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  set handle [open $build_dir/7_repair.summary w]
  puts $handle "repair_cells_added 0\nrepair_cells_resized 0\nrouter_markers 0\nantenna_nets 0"
  close $handle
  write_db $build_dir/7_repair.odb
  exit 0
}

# STARTING STATE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# SCAN ENABLE TREE
# The scan enable nets and their buffers are held as they are. Both sign-off
# modes hold scan_en constant, so the repair has nothing to gain there.
set held_nets {}
set held_insts {}
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front] > 0} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
}
puts "Scan enable nets held: [llength $held_nets]"

# The split below and the repair change nets inside one incremental global
# route, so that every new net gets guides.
global_route -start_incremental

# SCAN ENABLE LOADS
# The held tree is not repaired for slew, and a leaf that the tree builder's
# repair left with 93 SE pins read 372 ps at SS after routing, over the 320 ps
# limit, behind a BUFx16f whose own output read 65 ps: the wire through the
# pins set it. Every load of a held net with a load above the reserve is
# therefore moved behind buffers of its own, one for each group of at most
# 24 loads taken in order of x, placed among them, before the reroute.
set split 0
foreach net $held_nets {
  set loads {}
  set slow 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
    if {[get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max] > $scan_enable_slew_ps} {
      incr slow
    }
  }
  if {$slow == 0} {
    continue
  }
  $net setDoNotTouch 0
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 23) / 24}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set group_net [odb::dbNet_create $block "scan_enable_split_net_$split"]
    set xs {}
    set ys {}
    foreach load $group {
      lassign $load x y iterm
      lappend xs $x
      lappend ys $y
      set load_inst [$iterm getInst]
      set load_held [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $group_net
      $load_inst setDoNotTouch $load_held
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "scan_enable_split_$split"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    $group_net setDoNotTouch 1
    $buffer setDoNotTouch 1
    lappend held_nets $group_net
    lappend held_insts $buffer
    incr split
  }
  $net setDoNotTouch 1
  puts "Scan enable net [$net getName]: [llength $loads] loads, $slow above $scan_enable_slew_ps ps, moved behind $groups buffers"
}

# The new nets leave the parasitics inconsistent (EST-0104 in the repair), so
# they are estimated again and the extraction is read over them. The split
# nets keep placement estimates, and the extraction warns of the pins that
# left their nets (STA-1651).
if {$split > 0} {
  estimate_parasitics -placement
  read_spef -corner slow $build_dir/7_route.spef
  read_spef -corner fast $build_dir/7_route.spef
}

# REPAIR

# Slew and capacitance, then hold with scan_en free so that the shift paths
# count, then setup with scan_en held low as the functional mode holds it.
repair_design -max_utilization $repair_utilization
repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_utilization
set_case_analysis 0 [get_ports scan_en]
set_eco_reserves
repair_timing -setup -skip_pin_swap -setup_margin $repair_setup_margin -max_utilization $repair_utilization
unset_eco_reserves
unset_case_analysis [get_ports scan_en]
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}

# LEGALIZATION
# Only the added and resized cells move, so the placement that the repair
# timed stands. They keep a site free on each side, which leaves the router
# room at their pins.
set movable {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend movable $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padded {}
foreach inst $movable {
  lappend padded [get_cells [$inst getName]]
}
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental

set added 0
set resized 0
foreach inst $movable {
  if {[dict exists $before [$inst getName]]} {
    incr resized
  } else {
    incr added
  }
}
puts "Post-route repair: $added cells added, $resized resized"

# WIRES
# The repair is routed again from the guides, which global routing has
# updated for the changed nets, with every signal wire taken off first. Both
# incremental alternatives failed on this design: routing only the changed
# nets stopped on SE and SI pins of unchanged flops whose nets kept their
# wires (DRT-1231, the pin crossing the router's window with its access point
# outside), and once those nets were routed from nothing it stalled at 1,019
# markers against the unchanged wires (run 06).
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Wires taken off: $rerouted nets"

# DETAILED ROUTE
set drc_report $build_dir/7_repair.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1

# ANTENNAS
for {set round 0} {[set antenna_nets [check_antennas -report_file $build_dir/7_repair.antenna.rpt]] > 0} {incr round} {
  if {$round == 3} {
    error "$antenna_nets nets break the antenna rules after $round repairs"
  }
  repair_antennas -iterations 3
  detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
}

set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "Router markers after repair: $markers"

set handle [open $build_dir/7_repair.summary w]
puts $handle "repair_cells_added $added"
puts $handle "repair_cells_resized $resized"
puts $handle "repair_nets_rerouted $rerouted"
puts $handle "router_markers $markers"
puts $handle "antenna_nets $antenna_nets"
close $handle

if {![design_is_routed]} {
  puts "Unrouted nets remain"
  write_db $build_dir/7_repair.failed.odb
  exit 1
}
write_db $build_dir/7_repair.odb
