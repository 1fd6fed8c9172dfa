source flow/scripts/platform.tcl
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
foreach sdc $sdc_files {
  source $sdc
}
set db [ord::get_db]
set block [ord::get_db_block]
source flow/scripts/route_procs.tcl
source flow/scripts/swap_procs.tcl

# SLEW AFTER ROUTING
# A net that the stage routed again has a new wire, and its slew moves with
# it. Before routing, the edits judge a changed net on the extraction of the
# revision before, where a new net has no wire at all, so the routed figure
# can land well over the limit: in run 16's second ECO a flag buffer's new
# 216 um net read 346.2 ps at SS, and a 50-load scan enable net routed again
# for one more SE pin went from 215.1 to 331.4 ps at FF. The routed database
# is extracted here, and every pin of a net that the stage routed again that
# reads over the slew target at either corner has its driver listed for a
# repair (eco_slew_fix.tcl). Nets that the stage did not route keep the
# wire, and so the slew, of the revision before. The extraction stays in
# this session, since writing the database after it would drop the router's
# patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco_slew.spef
read_spef -corner slow $build_dir/eco_slew.spef
read_spef -corner fast $build_dir/eco_slew.spef
file delete $build_dir/eco_slew.spef

set routed {}
foreach net [read_names $::env(SLEW_NETS) net] {
  dict set routed $net 1
}

# Pins over the target at either corner on the nets routed again, by net,
# with the worst slew of each
set_max_transition $slew_target_ps [current_design]
proc over_target {routed} {
  set over {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> name slew]} {
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        error "pin $name over the slew target is on no net"
      }
      if {![dict exists $routed $net]} {
        continue
      }
      if {[dict exists $over $net $iterm]} {
        set slew [expr {max($slew, [dict get $over $net $iterm])}]
      }
      dict set over $net $iterm $slew
    }
  }
  return $over
}

# The slew stage after this one gives a driver over the target its SLVT
# twin, which keeps the wire. A net is repaired here only if it stays over
# the target with that twin, so the twins are tried in this session alone.
set over [over_target $routed]
set twins {}
dict for {net pins} $over {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [set twin [slvt_twin [set inst [$driver getInst]]]] ne "NULL"} {
    dict set twins $inst [$inst getMaster]
    $inst swapMaster $twin
  }
}
puts "Nets over $slew_target_ps ps: [dict size $over], drivers given their SLVT twin for this check: [dict size $twins]"
if {[dict size $twins] > 0} {
  set over [over_target $routed]
}

# REPAIRS
# A driver with a larger size of its own function and threshold takes the
# smallest that at least doubles its drive, or the largest there is. A
# driver with none (the largest buffer, a flop, a macro) keeps its size, and
# the loads over the target move behind a new buffer placed among them.
proc drive_masters {master} {
  global db
  if {[$master isSequential] || [$master isBlock]
      || ![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(L|SL|R)$} [$master getName] -> stem drive suffix vt]} {
    return {}
  }
  set found {}
  foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $stem]x(\\d+)(f?)_ASAP7_75t_${vt}\$" [$candidate getName] -> size]
          && $size > $drive && [$candidate getSite] eq [$master getSite]} {
        lappend found [list $size $candidate]
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

proc stronger_master {master} {
  regexp {x(\d+)f?_ASAP7} [$master getName] -> drive
  set larger [drive_masters $master]
  if {[llength $larger] == 0} {
    return NULL
  }
  foreach entry $larger {
    lassign $entry size candidate
    if {$size >= 2 * $drive} {
      return $candidate
    }
  }
  return [lindex $larger end 1]
}

set handle [open $::env(SLEW_FIXES) w]
set worst 0.0
dict for {net pins} $over {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    close $handle
    error "net [$net getName] over the slew target has no driving cell"
  }
  if {[$net getSigType] eq "CLOCK"} {
    close $handle
    error "clock net [$net getName] is over the slew target"
  }
  set inst [$driver getInst]
  set loads {}
  set net_worst 0.0
  dict for {iterm slew} $pins {
    set worst [expr {max($worst, $slew)}]
    set net_worst [expr {max($net_worst, $slew)}]
    if {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  set master [$inst getMaster]
  if {[dict exists $twins $inst]} {
    set master [dict get $twins $inst]
  }
  set larger [stronger_master $master]
  if {$larger ne "NULL"} {
    puts $handle [list resize [$inst getName] [$larger getName]]
    set action "resize [$inst getName] from [$master getName] to [$larger getName]"
  } elseif {[llength $loads] > 0} {
    puts $handle [list split [$net getName] $loads]
    set action "[llength $loads] loads behind a new buffer"
  } else {
    close $handle
    error "net [$net getName]: only its driver [$inst getName] ([$master getName]) is over the slew target,\
      and it has no larger size"
  }
  puts [format "Net %s: %d pins over %d ps, worst %.1f ps; %s" [$net getName] [dict size $pins] \
    $slew_target_ps $net_worst $action]
}
close $handle
puts [format "Nets routed again: %d, with pins over %d ps: %d, worst %.1f ps" [dict size $routed] \
  $slew_target_ps [dict size $over] $worst]
