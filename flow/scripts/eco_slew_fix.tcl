source flow/scripts/platform.tcl
# New cells of a repair are named ecoN_slewR_cell_K and their nets
# ecoN_slewR_net_K, R counting the repairs of the stage.
set eco "$::env(ECO)_slew$::env(SLEW_REPAIR)"
read_db $::env(SLEW_IN)
set db [ord::get_db]
set block [ord::get_db_block]
source flow/scripts/eco_edits.tcl
source flow/scripts/route_procs.tcl

# SLEW REPAIR
# Applies the repairs that eco_slew_check.tcl listed on the extracted
# database: a driver takes a larger size, or the loads over the target move
# behind a BUFx12f placed among them, as the edits do for the scan enable
# loads. The cells changed here are legalized with every other cell locked,
# and every signal net on them is routed again in the next pass.
set nets {}
set cells {}
set added 0
set resized 0
set handle [open $::env(SLEW_FIXES)]
set fixes [split [string trim [read $handle]] "\n"]
close $handle
foreach fix $fixes {
  if {$fix eq ""} {
    continue
  }
  lassign $fix kind name detail
  if {$kind eq "resize"} {
    set inst [$block findInst $name]
    set master [$db findMaster $detail]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "cannot resize $name to $detail"
    }
    puts "Resize [plain $name]: [[$inst getMaster] getName] to $detail"
    $inst swapMaster $master
    lappend cells $inst
    incr resized
  } elseif {$kind eq "split"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    set buffered [new_net]
    foreach load $detail {
      lassign $load load_name pin
      set load_inst [$block findInst $load_name]
      if {$load_inst eq "NULL" || [set iterm [$load_inst findITerm $pin]] eq "NULL" || [$iterm getNet] ne $net} {
        error "$load_name/$pin is not a load of $name"
      }
      $iterm disconnect
      $iterm connect $buffered
    }
    set buffer [add_cell BUFx12f_ASAP7_75t_L [dict create A $net Y $buffered]]
    place_near_loads $buffer
    puts "Split [plain $name]: [llength $detail] loads behind [plain [$buffer getName]]"
    lappend cells $buffer
    incr added
  } else {
    error "unknown repair: $fix"
  }
}
if {[llength $cells] == 0} {
  error "no repair listed in $::env(SLEW_FIXES)"
}
legalize $cells
global_connect

foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
write_db $::env(SLEW_OUT)
write_names $::env(SLEW_NETS_OUT) $nets
write_names $::env(SLEW_CELLS_OUT) $cells
set handle [open $::env(SLEW_COUNTS) w]
puts $handle "$added $resized"
close $handle
puts "Slew repair $::env(SLEW_REPAIR): $added buffers added, $resized drivers resized, [llength $nets] nets to route"
