# MODE
# Sign-off names the mode. The flow reads these files without one, which gives
# the functional clocks with scan_en left free.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} else {
  set sdc_mode flow
}

source /opt/signoff/sdc.tcl

# CLOCKS
if {$sdc_mode eq "scan_shift"} {
  set core_period 10000
  set host_period 10000
} else {
  set core_period 889
  set host_period 1000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_host -period $host_period [get_ports clk_host]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_host]
set_clock_uncertainty -hold 8 [get_clocks clk_host]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk_core clk_host}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
