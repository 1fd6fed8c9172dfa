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

# SLEW TARGET
# Every signal pin is held to the slew target at both corners, 20 ps inside
# the limit, by giving its driver the SLVT twin, which shares footprint and
# pins, so no wire moves and the extracted parasitics still hold. The target
# stands in this session only.
set_max_transition $slew_target_ps [current_design]

proc over_target_drivers {} {
  set drivers {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          error "pin $name over the slew target has no driving cell"
        }
        dict set drivers [$driver getInst] 1
      }
    }
  }
  return [dict keys $drivers]
}

set hold_before [hold_slack]
set drivers [over_target_drivers]
puts "Drivers of pins over $slew_target_ps ps: [llength $drivers]"

# THRESHOLD SWAPS
set swaps {}
foreach inst $drivers {
  set twin [slvt_twin $inst]
  if {$twin ne "NULL"} {
    dict set swaps $inst [[$inst getMaster] getName]
    $inst swapMaster $twin
  }
}
if {[set hold_after [hold_slack]] < $hold_before} {
  dict for {inst master} $swaps {
    $inst swapMaster [$db findMaster $master]
  }
  puts [format "The slew swaps lowered the worst hold slack from %.1f to %.1f ps and were taken back" $hold_before $hold_after]
  set swaps {}
}
set drivers [over_target_drivers]
puts "Slew swaps: [dict size $swaps], drivers still over the target: [llength $drivers]"

# Drivers that are SLVT already, or that drive the clock tree, would need the
# next drive strength, whose
# larger footprint moves the cell and needs its nets routed again. They are
# reported with the worst slew left.
set worst 0.0
set worst_pin ""
set over 0
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> name slew]} {
      incr over
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
}
foreach inst $drivers {
  puts "Over the target after the swap: [$inst getName] ([[$inst getMaster] getName])"
}
puts [format "Pins over %d ps: %d, worst %.1f ps at %s" $slew_target_ps $over $worst $worst_pin]

# FINAL FILES
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

set handle [open $build_dir/6_final.summary a]
puts $handle "slew_swap_cells [dict size $swaps]"
puts $handle "slew_drivers_over_target [llength $drivers]"
puts $handle [format "slew_worst_ps %.1f" $worst]
close $handle
