source flow/scripts/platform.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
foreach sdc $sdc_files {
  source $sdc
}
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef
set db [ord::get_db]
set block [ord::get_db_block]
source flow/scripts/swap_procs.tcl

# THRESHOLD SWAPS
# Every path of the functional mode under the setup target gives its LVT
# cells their SLVT twin, clock tree cells aside. The twins share footprint and
# pins, so no wire moves and the extracted parasitics still hold. A round that lowers the worst
# hold slack of either mode at either corner is taken back.
# The cells of each path under the target, read before the case analysis is
# lifted, which would leave the paths behind. The scan shift mode runs at
# 10 ns and has no path near the target.
proc setup_paths {target} {
  set_case_analysis 0 [get_ports scan_en]
  set paths {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $target -group_path_count 1000 \
      -endpoint_path_count 1] {
    set insts {}
    foreach point [get_property $path points] {
      lappend insts [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
    }
    lappend paths $insts
  }
  unset_case_analysis [get_ports scan_en]
  return $paths
}

# ECO BUDGET
# In an ECO revision each swap is a resized cell, counted beside the edits,
# their repair and the slew swaps against the specification's 400. The swaps
# take the worst paths first and stop short of that count, which may leave
# the setup target unmet.
proc summary_value {file key} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key (\\S+)\$" $text -> value]} {
    error "$file has no $key"
  }
  return $value
}

set swap_budget ""
if {[file exists $build_dir/eco.summary]} {
  set swap_budget [expr {$eco_cell_limit - [summary_value $build_dir/eco.summary eco_cells_added]
    - [summary_value $build_dir/eco.summary eco_cells_resized]
    - [summary_value $build_dir/6_final.summary slew_swap_cells] - $eco_cell_reserve}]
  puts "ECO swap budget: $swap_budget cells"
}

set hold_before [hold_slack]
set swapped {}
set budget_reached 0
for {set round 1} {$round <= 10 && !$budget_reached && [llength [set paths [setup_paths $setup_target_ps]]] > 0} {incr round} {
  set round_swaps {}
  foreach path $paths {
    foreach inst $path {
      if {[dict exists $round_swaps $inst] || [set twin [slvt_twin $inst]] eq "NULL"} {
        continue
      }
      if {$swap_budget ne "" && [dict size $swapped] + [dict size $round_swaps] >= $swap_budget} {
        set budget_reached 1
        break
      }
      dict set round_swaps $inst [[$inst getMaster] getName]
      $inst swapMaster $twin
    }
    if {$budget_reached} {
      puts "Round $round: the ECO swap budget is reached"
      break
    }
  }
  if {[dict size $round_swaps] == 0} {
    break
  }
  if {[hold_slack] < $hold_before} {
    dict for {inst master} $round_swaps {
      $inst swapMaster [$db findMaster $master]
    }
    puts "Round $round: [dict size $round_swaps] swaps lowered the worst hold slack and were taken back"
    break
  }
  set swapped [dict merge $swapped $round_swaps]
  puts "Round $round: [llength $paths] endpoints under $setup_target_ps ps, [dict size $round_swaps] cells swapped"
}

set_case_analysis 0 [get_ports scan_en]
set setup_after [worst_slack -max -corner slow]
puts [format "After the swaps: setup %.1f ps in the functional mode against a target of %d ps, %d cells swapped" \
  $setup_after $setup_target_ps [dict size $swapped]]
unset_case_analysis [get_ports scan_en]

# FINAL FILES
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

set handle [open $build_dir/6_final.summary]
set kept {}
foreach line [split [read $handle] "\n"] {
  if {$line ne "" && ![regexp {^(wns_ps|tns_ps|func_|hold_|clock_|macro_clock|cells |cell_area|utilization|eco1_stall|eco2_sign|swap_cells|swap_setup)} $line]} {
    lappend kept $line
  }
}
close $handle
source flow/scripts/stage_reports.tcl
stage_reports 6_final
# The ECO reserves are the base's. After the first ECO its stall registers
# are gone, and the ECO stage reports its own figures.
set stall_registers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^u_compactor/.*(stall|advance)} [$inst getName]]} {
    incr stall_registers
  }
}
if {$stall_registers > 0} {
  source flow/scripts/eco_reserve.tcl
  report_eco_reserves 6_final
}
set handle [open $build_dir/6_final.summary a]
puts $handle [join $kept "\n"]
puts $handle "swap_cells [dict size $swapped]"
puts $handle [format "swap_setup_ps %.1f" $setup_after]
close $handle
