# SCAN CHAINS
# Chains are stitched by placement. Core flops are cut into bands of equal
# count from north to south, one chain a band, and each chain runs east along
# the north half of its band and back west along the south half, so it starts
# and ends beside its pins on the west edge. The host flops form one chain on
# the east side. No chain ends on a synchronizer's first stage.

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net "NULL"
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
          break
        }
      }
    }
  }
  return ""
}

proc first_stage {inst} {
  if {[instance_unit [$inst getName]] ne "pfe_sync"} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1
  }
  return [expr {[instance_path [[$driver getInst] getName]] ne [instance_path [$inst getName]]}]
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc stitch_chain {chain flops} {
  global block

  # A chain must not end on a synchronizer's first stage.
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index > 0 && [first_stage [lindex $flops $index]]} {incr index -1} {}
  if {$index != $last} {
    set moved [lindex $flops $index]
    set flops [linsert [lreplace $flops $index $index] end $moved]
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $net

  # The tie cell that held the output low in the RTL goes once unloaded.
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
  return [llength $flops]
}

proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

set core_flops {}
set host_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    clk_core { lappend core_flops $inst }
    clk_host { lappend host_flops $inst }
    default { error "scan flop [$inst getName] has no clock port" }
  }
}

set core_flops [lsort -decreasing -command by_y $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set band [lrange $core_flops [expr {$chain * $count / $scan_chains_core}] \
    [expr {($chain + 1) * $count / $scan_chains_core - 1}]]
  set half [expr {[llength $band] / 2}]
  set north [lsort -increasing -command by_x [lrange $band 0 [expr {$half - 1}]]]
  set south [lsort -decreasing -command by_x [lrange $band $half end]]
  set length [stitch_chain $chain [concat $north $south]]
  puts "Scan chain $chain: clk_core, $length flops"
}

set chain $scan_chains_core
set host_flops [lsort -increasing -command by_x $host_flops]
set half [expr {[llength $host_flops] / 2}]
set west [lsort -increasing -command by_y [lrange $host_flops 0 [expr {$half - 1}]]]
set east [lsort -decreasing -command by_y [lrange $host_flops $half end]]
set length [stitch_chain $chain [concat $east $west]]
puts "Scan chain $chain: clk_host, $length flops"
