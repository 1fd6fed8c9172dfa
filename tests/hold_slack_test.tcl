# HOLD SLACK GUARD
# The swap stages take a round back when it lowers the worst hold slack, so
# hold_slack must return the true minimum, positive or negative, over both
# corners and both scan enable cases. Timing is stood in for by a table.
set script [lindex $argv 0]
set failures 0

proc set_case_analysis {value port} {
  set ::scan_case $value
}
proc unset_case_analysis {port} {
  set ::scan_case {}
}
proc get_ports {name} {
  return $name
}
proc worst_slack {args} {
  set corner [lindex $args [expr {[lsearch $args -corner] + 1}]]
  return [dict get $::slacks $::scan_case $corner]
}

source $script

foreach {label table expected} {
  "positive, worst at fast with scan_en 1" {0 {slow 20.0 fast 12.4} 1 {slow 31.0 fast 8.5}} 8.5
  "positive, a round that lowers it" {0 {slow 20.0 fast 12.4} 1 {slow 31.0 fast 0.1}} 0.1
  "negative at slow with scan_en 0" {0 {slow -3.2 fast 12.4} 1 {slow 31.0 fast 8.5}} -3.2
} {
  set ::slacks $table
  set got [hold_slack]
  if {$got != $expected} {
    puts "FAIL  $label: hold_slack gave $got, expected $expected"
    incr failures
  } else {
    puts "ok    $label: $got"
  }
}

if {$failures > 0} {
  puts "HOLD SLACK TEST FAIL: $failures cases"
  exit 1
}
puts "HOLD SLACK TEST PASS"
