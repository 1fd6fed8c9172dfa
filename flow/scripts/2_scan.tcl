source flow/scripts/platform.tcl

read_verilog $build_dir/1_synth.v
link_design $design_top
set_dont_use_cells

# SCAN FLOP SWAP
# SDFH has the same D and QN as the mapped DFFHQN, so the swap keeps the logic.
# Reset synchronizer flops stay plain and out of the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master]} {
    continue
  }
  set name [$inst getName]
  if {"pfe_reset_sync" in [instance_units $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept reset synchronizer flops kept"

write_db $build_dir/2_scan.odb
write_verilog $build_dir/2_scan.v
