# TIMING AT SS
set report $build_dir/5_place.timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $report
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]

# STALL-DRIVEN ENABLES
# The registered stall and its advance copies in the compactor drive the
# enables of the lane, splitter, skid buffer and queue entry clock gates.
set stall_flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_compactor/.*(stall|advance)} $name] && [[$inst getMaster] isSequential]} {
    lappend stall_flops [get_cells -quiet [$inst getName]]
  }
}
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *] -filter "lib_pin_name == ENA"]
set stall_report $build_dir/5_place.stall.rpt
set stall_slack ""
if {[llength $stall_flops] > 0 && [llength $gate_enables] > 0} {
  report_checks -path_delay max -corner slow -from $stall_flops -to $gate_enables \
    -group_path_count 1000 -endpoint_path_count 1 -format end > $stall_report
  report_checks -path_delay max -corner slow -from $stall_flops -to $gate_enables \
    -fields {fanout cap slew} -digits 1 >> $stall_report
  set paths [find_timing_paths -path_delay max -from $stall_flops -to $gate_enables -group_path_count 1]
  if {[llength $paths] > 0} {
    set stall_slack [get_property [lindex $paths 0] slack]
  }
}

# SUMMARY
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set handle [open $build_dir/5_place.summary w]
puts $handle [format "wns_ps %.1f" $wns]
puts $handle [format "tns_ps %.1f" $tns]
puts $handle [format "hold_ps %.1f" $hold]
puts $handle "stall_enable_slack_ps $stall_slack"
puts $handle "cells $cells"
puts $handle [format "cell_area_um2 %.1f" $cell_area]
close $handle
puts [exec cat $build_dir/5_place.summary]
