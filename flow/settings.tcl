# PLATFORM
set design_top pfe
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pfe"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram7_256x32 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# Cell libraries by threshold and corner. LVT comes first and gives the flops
# and clock cells; SLVT is there for the resizer, within the 25% share.
set vt_list {L SL}
proc corner_libs {corner} {
  global lib_dir vt_list
  set libs {}
  foreach vt $vt_list {
    set tag ${vt}VT
    lappend libs \
      $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# Small cells that crowd the pins, the Q-output flop without a scan twin, and
# cells that only the RTL wrappers may instantiate.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* FAx1_ASAP7*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

# SYNTHESIS
set terms 11
if {[info exists ::env(TERMS)] && $::env(TERMS) ne ""} { set terms $::env(TERMS) }
set synth_period_ps 889
set synth_libs [lrange [corner_libs SS] 0 4]
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# SCAN
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_chains_core 15
set scan_chains_host 1

# FLOORPLAN
set utilization 0.46
set aspect 1.6
set die_margin 2.16
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set stack_height_min 119.76
set macro_y_grid 2.16 ;# common multiple of the 0.27 um rows and 0.048 um M4 tracks
set stack_channel 7.02
set east_strip_min 16.2
set macro_halo 0.54
set mouth_blockage 1.62
set mouth_blockage_density 0
set pin_layer_data M4
set pin_layer_control M6
set m7_pitch 0.064
set m7_offset 0.016
set m7_band_period 14.4
set m7_reserved_share [expr {1.0 / 3.0}]
set tap_distance 25
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# POWER GRID
set supply_pin_layer M9
set m5_strap_pitch 2.7
set m8_strap_pitch 5.4

# PLACEMENT
# Signal wire estimates against extraction after routing (run 05, the same
# netlist at both points): endpoints within 50 ps of failing read 61 ps
# optimistic on the platform's layer values, 12 ps at 1.12 and 1.3 times
# capacitance and resistance, and 25 ps pessimistic at 1.2 and 1.5.
set estimate_capacitance_scale 1.18
set estimate_resistance_scale 1.45
# Scan flops may be resized once they are in place. The resizer only swaps a
# cell for one of the same function, so no scan flop replaces plain logic.
set sized_flops SDFH*
set place_density 0.62
set spare_cells {INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set spare_sets 24

# CONSTRAINTS
set sdc_files {
  constraints/clocks.sdc
  constraints/test.sdc
  constraints/page_port.sdc
  constraints/host_port.sdc
  constraints/crossings.sdc
}

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_buffer BUFx8_ASAP7_75t_L ;# each macro clock pin is 25 fF
set clock_cluster_size 16
set clock_cluster_diameter 30 ;# um
set clock_leaf_slew_ss_ps 75 ;# about 50 ps at TT, against the 60 ps limit
set clock_target_quantile 0.995
set clock_balance_step_ps 15
set clock_balance_rounds 10
set clock_delay_cell BUFx2_ASAP7_75t_L
set hold_margin 15 ;# ps, for extraction after routing
set repair_utilization 72

# ROUTING
set layer_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.1}
set route_layers {M2 M7}
set congestion_iterations 50
set route_end_iteration 64

# ECO ROUTING BESIDE HELD WIRING
# Read by flow/scripts/eco_route.sh. In the trials of run 15 a round either
# cleared its markers within seven passes or kept a few against held nets to
# the end of 64, which only the next round, with those held nets movable,
# cleared. So each round stops after 20 passes, and the stage allows 16
# rounds.
set eco_route_iterations 20
set eco_route_rounds 16

# MARGIN TARGETS
# The last stage of every revision works to these, inside the sign-off
# limits, so that the typical-only macro views, the wire scale fit and the
# next late change have room. The flow's extraction read within 1 ps of
# sign-off's on the base, and the setup target keeps 2 ps of that in hand
# above the 10 ps aimed at.
set setup_target_ps 12
set slew_target_ps 300
set clock_pin_slew_target_ps 60 ;# SS, about 53 ps at TT on a wire-bound leaf, against the 60 ps limit
set eco_cell_limit 400 ;# cells added or resized, the specification's ECO limit
set eco_cell_reserve 10 ;# for what the final count finds beyond the stage summaries

# FINISHING
# Margins of the repair on the extracted, routed database, kept through the
# full reroute that follows it
set repair_setup_margin 25 ;# ps
set repair_hold_margin 15 ;# ps
set scan_enable_slew_ps 280 ;# SE loads above this get a buffer of their own before the reroute
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform_dir/rcx_patterns.rules
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3} ;# the platform leaves M8 and M9 at zero
