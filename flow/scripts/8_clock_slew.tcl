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

# CLOCK PIN SLEW
# The tree stage sizes its leaves on estimated wires, and a few leaves come
# out of the router much slower than estimated (68 ps at SS against 37 ps on
# a queue entry leaf in run 13), which leaves the sign-off limit at TT with
# no room for an ECO's reroute. A tree cell whose clock loads exceed the
# target at SS gets its SLVT twin, which shares footprint and pins, so no
# wire moves. Only the base runs this stage, and an ECO keeps the tree as the
# base leaves it.
proc clock_load_slew {inst} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      set slew [get_property [sta::find_pin $name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  return [list $worst $worst_pin]
}

proc slow_clock_drivers {target} {
  global block
  set drivers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![clock_driver $inst]} {
      continue
    }
    lassign [clock_load_slew $inst] worst pin
    if {$worst > $target} {
      lappend drivers $inst
      puts [format "Clock load over %d ps: %s %.1f ps, driver %s (%s)" $target $pin $worst \
        [$inst getName] [[$inst getMaster] getName]]
    }
  }
  return $drivers
}

# A swap moves its sinks' clock earlier by a few picoseconds. Each is tried
# alone and taken back if the worst hold slack falls.
proc func_setup_slack {} {
  set_case_analysis 0 [get_ports scan_en]
  set slack [worst_slack -max -corner slow]
  unset_case_analysis [get_ports scan_en]
  return $slack
}

proc try_clock_swap {inst} {
  global db
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]
      || [set twin [$db findMaster [string range $master 0 end-1]SL]] eq "NULL"} {
    return 0
  }
  set hold_before [hold_slack]
  $inst swapMaster $twin
  set hold_after [hold_slack]
  if {$hold_after < $hold_before} {
    $inst swapMaster [$db findMaster $master]
    puts [format "%s: the swap lowered the worst hold slack from %.1f to %.1f ps and was taken back" \
      [$inst getName] $hold_before $hold_after]
    return 0
  }
  puts [format "%s: %s" [$inst getName] [$twin getName]]
  return 1
}

set setup_before [func_setup_slack]
set swaps 0
foreach inst [slow_clock_drivers $clock_pin_slew_target_ps] {
  incr swaps [try_clock_swap $inst]
}

# A leaf still over the target is mostly wire, and a sharper edge at its
# input is what remains, so the cell that drives it gets its twin too.
foreach inst [slow_clock_drivers $clock_pin_slew_target_ps] {
  set input [$inst findITerm A]
  if {$input ne "NULL" && [set parent [[$input getNet] getFirstOutput]] ne "NULL"} {
    incr swaps [try_clock_swap [$parent getInst]]
  }
}
puts [format "Clock swaps: %d, functional setup at SS %.1f to %.1f ps, hold %.1f ps" $swaps \
  $setup_before [func_setup_slack] [hold_slack]]
set left [llength [slow_clock_drivers $clock_pin_slew_target_ps]]
puts "Clock drivers still over the target: $left"

write_db $build_dir/6_final.odb

set handle [open $build_dir/6_final.summary a]
puts $handle "clock_swap_cells $swaps"
puts $handle "clock_drivers_over_target $left"
close $handle
