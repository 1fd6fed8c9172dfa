# SCAN ENABLE
if {$sdc_mode eq "func"} {
  # Functional operation holds scan_en low, so the functional paths are timed
  # through the D pins and the clock gates pass their enables.
  set_case_analysis 0 [get_ports scan_en]
}

if {$sdc_mode eq "scan_shift"} {
  # Scan shift holds scan_en high, so the chains are timed from SI at 10 ns.
  set_case_analysis 1 [get_ports scan_en]
}

# SCAN PORTS
# Chains 0 to 14 shift on clk_core and enter on the west edge, chain 15 on
# clk_host at the east edge.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set host_scan_inputs [get_ports {scan_in[15]}]
set host_scan_outputs [get_ports {scan_out[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in[*]}]
set_load 5 [get_ports {scan_out[*]}]

set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival clk_host]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$host_outside -max 500 $host_scan_inputs
set_input_delay {*}$host_outside -min 0 $host_scan_inputs
set_output_delay {*}$host_outside -max 500 $host_scan_outputs
set_output_delay {*}$host_outside -min 0 $host_scan_outputs

# scan_en changes only between shift and capture, with cycles to spare, so it
# is taken as settled at the clock edge.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

if {$sdc_mode eq "flow"} {
  # The flow leaves scan_en free so that shift paths get hold repair. Its input
  # delay is on clk_core, so its paths to the host chain are bounded directly.
  set_max_delay 889 -from [get_ports scan_en] -to [get_clocks clk_host]
}
