proc stage_reports {stage} {
  global build_dir macro_names
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # PATHS
  set report $build_dir/$stage.timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -format end > $report
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
  report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -corner slow -group_path_count 3 -format end >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  sta::redirect_file_append_begin $report
  report_clock_skew -setup
  report_clock_skew -hold
  sta::redirect_file_end

  set wns [expr {[worst_slack -max -corner slow]}]
  set tns [expr {[total_negative_slack -max -corner slow]}]
  set hold_fast [expr {[worst_slack -min -corner fast]}]
  set hold_slow [expr {[worst_slack -min -corner slow]}]

  # FUNCTIONAL MODE
  # The flow leaves scan_en free, so the scan enable tree is timed at the core
  # period. Held low, as the functional mode holds it, it drops out.
  set_case_analysis 0 [get_ports scan_en]
  set func_wns [worst_slack -max -corner slow]
  set func_tns [total_negative_slack -max -corner slow]
  sta::redirect_file_append_begin $report
  puts "\nFunctional mode, scan_en held low"
  sta::redirect_file_end
  report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
  unset_case_analysis [get_ports scan_en]

  # CLOCK ARRIVALS
  # Spread and mean of the late arrival over the register and macro clock
  # pins of each clock, with both corners loaded (so the slow corner's).
  set arrivals {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_name $clock] [get_property $pin arrival_max_rise]
    }
  }
  set clock_lines {}
  foreach name [lsort [dict keys $arrivals]] {
    set values [lsort -real [dict get $arrivals $name]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    lappend clock_lines [format "clock_%s_sinks %d" $name [llength $values]]
    lappend clock_lines [format "clock_%s_insertion_ps %.1f" $name [expr {$sum / [llength $values]}]]
    lappend clock_lines [format "clock_%s_spread_ps %.1f" $name [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  set macro_slew 0.0
  foreach macro $macro_names {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"] -filter "is_clock == 1"] {
      set macro_slew [expr {max($macro_slew, [get_property $pin slew_max])}]
    }
  }

  # AREA
  set cells 0
  set cell_area 0.0
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isFiller]} {
      continue
    }
    set placed_area [expr {$placed_area + $area}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set handle [open $build_dir/$stage.summary w]
  puts $handle [format "wns_ps %.1f" $wns]
  puts $handle [format "tns_ps %.1f" $tns]
  puts $handle [format "func_wns_ps %.1f" $func_wns]
  puts $handle [format "func_tns_ps %.1f" $func_tns]
  puts $handle [format "hold_fast_ps %.1f" $hold_fast]
  puts $handle [format "hold_slow_ps %.1f" $hold_slow]
  foreach line $clock_lines {
    puts $handle $line
  }
  puts $handle [format "macro_clock_slew_ps %.1f" $macro_slew]
  puts $handle "cells $cells"
  puts $handle [format "cell_area_um2 %.1f" $cell_area]
  puts $handle [format "utilization_pct %.1f" [expr {100.0 * $placed_area / $core_area}]]
  close $handle
  puts "$stage summary"
  puts [exec cat $build_dir/$stage.summary]
}
