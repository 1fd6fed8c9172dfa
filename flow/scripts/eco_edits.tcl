# NAMES
# Instance and net names in the database escape their brackets.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc literal {text} {
  regsub -all {[\]\[.$()*+?^{}|\\]} $text {\\&} quoted
  return $quoted
}

proc index_names {} {
  global block inst_index flop_index net_index
  set inst_index {}
  set flop_index {}
  foreach inst [$block getInsts] {
    dict set inst_index [plain [$inst getName]] $inst
    if {[[$inst getMaster] isSequential]} {
      dict set flop_index [plain [$inst getName]] $inst
    }
  }
  set net_index {}
  foreach net [$block getNets] {
    dict set net_index [plain [$net getName]] $net
  }
}

proc inst {name} {
  global inst_index
  if {![dict exists $inst_index $name]} {
    error "no instance $name"
  }
  return [dict get $inst_index $name]
}

proc net {name} {
  global net_index
  if {![dict exists $net_index $name]} {
    error "no net $name"
  }
  return [dict get $net_index $name]
}

proc flops_matching {pattern} {
  global flop_index
  set found {}
  dict for {name inst} $flop_index {
    if {[regexp $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[plain [$inst getName]]/$pin is not connected"
  }
  return $net
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The net a buffer chain starts from, walking back from a load
proc unbuffered {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [pin_net [$driver getInst] A]
  }
  return $net
}

# NEW CELLS AND NETS
set eco_added {}
set eco_removed {}
set eco_sequence 0

proc add_cell {master connections {name ""}} {
  global db block eco eco_added eco_sequence
  if {$name eq ""} {
    set name "eco${eco}_cell_$eco_sequence"
    incr eco_sequence
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name ($master)"
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend eco_added $inst
  return $inst
}

proc new_net {} {
  global block eco eco_sequence
  set net [odb::dbNet_create $block "eco${eco}_net_$eco_sequence"]
  incr eco_sequence
  return $net
}

# SCAN LINKS
# A load belongs to the scan path if it is the SI pin of a flop, a scan_out
# port, or a hold buffer whose own loads are all on the scan path.
proc scan_port {bterm} {
  return [string match scan_out* [$bterm getName]]
}

proc scan_only {net} {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    return 0
  }
  foreach port [$net getBTerms] {
    if {![scan_port $port]} {
      return 0
    }
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![scan_load $load]} {
      return 0
    }
  }
  return 1
}

proc scan_load {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
  }
  if {[is_buffer $inst]} {
    return [scan_only [driven_net $inst]]
  }
  return 0
}

proc scan_loads {net} {
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [scan_load $load]} {
      lappend loads $load
    }
  }
  return $loads
}

# The flop keeps its scan path on a new net, and the old net, with its
# functional loads, is left without a driver for the ECO gate.
proc detach_driver {iterm} {
  set old [$iterm getNet]
  set net [new_net]
  foreach load [scan_loads $old] {
    $load disconnect
    $load connect $net
  }
  foreach port [$old getBTerms] {
    if {[scan_port $port]} {
      $port disconnect
      $port connect $net
    }
  }
  $iterm disconnect
  $iterm connect $net
  return $net
}

# The chain closes over a flop that is taken out: its scan loads move to the
# net at its SI pin.
proc unchain {flop} {
  set shift_in [pin_net $flop SI]
  set shift_out [pin_net $flop QN]
  foreach load [scan_loads $shift_out] {
    $load disconnect
    $load connect $shift_in
  }
  foreach port [$shift_out getBTerms] {
    if {[scan_port $port]} {
      $port disconnect
      $port connect $shift_in
    }
  }
}

# A new flop goes into the chain just behind a flop of the same clock leaf:
# the scan loads of that flop, hold buffers included, move to the new flop's
# output.
proc chain_behind {flop peer} {
  set shift_out [pin_net $peer QN]
  set loads [scan_loads $shift_out]
  set ports {}
  foreach port [$shift_out getBTerms] {
    if {[scan_port $port]} {
      lappend ports $port
    }
  }
  if {[llength $loads] + [llength $ports] == 0} {
    error "[plain [$peer getName]] has no scan successor"
  }
  set output [pin_net $flop QN]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  foreach port $ports {
    $port disconnect
    $port connect $output
  }
  [$flop findITerm SI] connect $shift_out
}

# DEAD LOGIC
# Gates left without a load are removed, back through their inputs. Spares
# and other cells marked dont_touch stay.
proc remove_inst {inst} {
  global eco_removed
  lappend eco_removed [plain [$inst getName]]
  odb::dbInst_destroy $inst
}

proc sweep {nets} {
  global block
  set names {}
  foreach net $nets {
    dict set names [$net getName] 1
  }
  set removed 0
  while {[dict size $names] > 0} {
    set name [lindex [dict keys $names] 0]
    dict unset names $name
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isSpecial]} {
      continue
    }
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict set names [[$iterm getNet] getName] 1
        }
      }
      remove_inst $inst
      incr removed
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# PLACEMENT
proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc place_near_loads {inst} {
  set xs {}
  set ys {}
  foreach load [[driven_net $inst] getITerms] {
    set other [$load getInst]
    if {$other ne $inst && [$load isInputSignal]} {
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "[plain [$inst getName]] has no loads"
  }
  place_at $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Every placed cell but those given is locked while the legalizer runs, so
# only the given cells move. They keep a site free on each side, which leaves
# the router room at their pins.
proc legalize {movable} {
  global block
  set free {}
  foreach inst $movable {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padded {}
  foreach inst $movable {
    lappend padded [get_cells [$inst getName]]
  }
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# NEW FLOPS
# Each new flop takes the clock leaf of the nearest of its clock peers, so no
# clock buffer is added, goes into the scan chain just behind that peer, and
# takes its peer's scan enable net. Chained ahead of the nearest flop of the
# clock instead, a sign flop of the second ECO shifted from a flop of another
# lane whose clock came 63 ps earlier, and missed hold at FF by 12.6 ps after
# routing in run 12. Behind its peer it shifts from its own leaf, and the
# peer's successor shifts from a flop of the peer's leaf as before. Taken from
# higher up the scan enable tree, the enable reached the new flops early, and
# hold repair with scan_en free strung BUFx2 cells across the lane to them,
# which left 15 SE pins at up to 527 ps of slew at SS on a trial of the second
# ECO. The routing stage routes every net whose pins changed, so a net that
# drives SE pins can be changed here (see R3-5).
set new_flops {}

proc hook_up_flops {} {
  global new_flops
  foreach {flop peers} $new_flops {
    set peer [nearest $flop $peers]
    [$flop findITerm CLK] connect [pin_net $peer CLK]
    [$flop findITerm SE] connect [pin_net $peer SE]
    chain_behind $flop $peer
    puts [format "New flop %s: clock %s from %s, chained behind it" [plain [$flop getName]] \
      [plain [[pin_net $flop CLK] getName]] [plain [$peer getName]]]
  }
}

# SCAN ENABLE SLEW
# Release 1.0's full reroute of an ECO moved the far end of one scan enable net by
# 39 ps at FF in the first ECO on run 06's base (294 to 333 ps), past the
# libraries' 320 ps limit. Loads of the scan enable tree that read within the
# reserve of that limit at either corner, in the extraction of the revision
# before, are moved behind a buffer of their own, placed among them.
set max_slew_ps 320

proc scan_enable_tree {} {
  global block
  set nets {}
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend queue [driven_net [$iterm getInst]]
      }
    }
  }
  return $nets
}

proc split_slow_scan_enable_loads {reserve_ps} {
  global max_slew_ps
  set buffers {}
  foreach net [scan_enable_tree] {
    set slow {}
    set worst 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $max_slew_ps - $reserve_ps} {
        lappend slow $iterm
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {[llength $slow] == 0} {
      continue
    }
    set buffered [new_net]
    foreach iterm $slow {
      $iterm disconnect
      $iterm connect $buffered
    }
    set buffer [add_cell BUFx12f_ASAP7_75t_L [dict create A $net Y $buffered]]
    place_near_loads $buffer
    lappend buffers $buffer
    puts [format "Scan enable net %s: %d loads up to %.1f ps moved behind %s" [plain [$net getName]] \
      [llength $slow] $worst [plain [$buffer getName]]]
  }
  return $buffers
}

# NEAR-LIMIT NETS
# A net that an edit changes is routed again, and its slew moves with its
# wire: one splitter net went from 301.8 to 325.0 ps at SS when the first ECO
# on run 06's base routed every net again. The driver of each changed net
# whose loads read within the reserve of the limit at either corner, in the
# extraction of the revision before, takes the next drive strength of its own
# function and threshold before routing. Scan flops keep their size, and a
# cell with no larger size is left to the threshold swaps after routing.
proc slow_load_pins {limit_ps} {
  global max_slew_ps
  set_max_transition $limit_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition $max_slew_ps [current_design]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc larger_master {master} {
  global db
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(L|SL)$} [$master getName] -> stem drive suffix vt]} {
    return NULL
  }
  foreach larger {2 3 4 5 6 8} {
    if {$larger <= $drive} {
      continue
    }
    set candidate [$db findMaster "${stem}x${larger}${suffix}_ASAP7_75t_$vt"]
    if {$candidate ne "NULL" && [$candidate getSite] eq [$master getSite]} {
      return $candidate
    }
  }
  return NULL
}

# Only nets whose pins the edits changed are looked at. Every other net keeps
# its wire and with it the slew of the revision before, and a larger driver
# would have to be routed again with all of its net.
proc strengthen_slow_drivers {reserve_ps signatures} {
  global max_slew_ps eco_added
  set drivers {}
  set unchanged {}
  foreach name [slow_load_pins [expr {$max_slew_ps - $reserve_ps}]] {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set net_name [$net getName]
    if {[dict exists $signatures $net_name] && [dict get $signatures $net_name] eq [net_signature $net]} {
      dict set unchanged $net_name 1
      continue
    }
    dict set drivers [$driver getInst] $net_name
  }
  set resized 0
  set kept 0
  dict for {inst net} $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [lsearch -exact $eco_added $inst] >= 0} {
      incr kept
      continue
    }
    set larger [larger_master $master]
    if {$larger eq "NULL"} {
      incr kept
      continue
    }
    $inst swapMaster $larger
    lappend eco_added $inst
    incr resized
  }
  puts "Nets within $reserve_ps ps of the slew limit: [dict size $drivers] changed by the edits, drivers resized\
    $resized, left $kept; [dict size $unchanged] unchanged nets left as they were"
}

# CHANGES
proc snapshot {} {
  global block
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc standard_cells {before} {
  global db
  set count 0
  dict for {name state} $before {
    set master [$db findMaster [lindex $state 0]]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr count
    }
  }
  return $count
}

proc changes {before} {
  global block
  set added 0
  set resized 0
  set moved 0
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    dict set seen $name 1
    lassign [dict get $before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
  set removed [expr {[dict size $before] - [dict size $seen]}]
  return [dict create added $added removed $removed resized $resized moved $moved]
}

# RESYNTHESIZED REGISTERS
# Registers of the synthesized netlist by dotted path, with the cell type
# suffix that Yosys appends taken off, as the equivalence check pairs them.
# Clock gates are not counted.
set register_cells {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}

proc register_stem {name} {
  regsub {\$_\w+_$} [string map {/ . \\ {}} $name] {} stem
  return $stem
}

proc synthesized_registers {netlist} {
  global register_cells
  set registers {}
  set scope ""
  set handle [open $netlist]
  while {[gets $handle line] >= 0} {
    if {[regexp {^module \\?([^ (]+)} $line -> module]} {
      set scope [expr {[regexp {\$pfe\.(.*)$} $module -> path] ? "$path." : ""}]
    } elseif {[regexp {^\s+(\w+)\s+(\S+)\s+\($} $line -> cell name] && [regexp $register_cells $cell]} {
      dict set registers [register_stem $scope$name] 1
    }
  }
  close $handle
  return $registers
}

proc check_registers {netlist} {
  set synthesized [synthesized_registers $netlist]
  set present [database_registers]
  set unmatched {}
  foreach name [dict keys $synthesized] {
    if {![dict exists $present $name] && ![regexp {(^|\.)_\d+_$} $name]} {
      lappend unmatched "only in the synthesis: $name"
    }
  }
  foreach name [dict keys $present] {
    if {![dict exists $synthesized $name] && ![regexp {(^|\.)_\d+_$} $name]} {
      lappend unmatched "only in the database: $name"
    }
  }
  if {[llength $unmatched] > 0} {
    puts [join [lrange $unmatched 0 19] "\n"]
    error "[llength $unmatched] registers differ from $netlist"
  }
  puts "Registers: [dict size $present] in the database, named as in $netlist"
}

proc database_registers {} {
  global block register_cells
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp $register_cells [[$inst getMaster] getName]]} {
      dict set registers [register_stem [$inst getName]] 1
    }
  }
  return $registers
}

# ECO 1: QUEUE-FULL RULE
# Yosys maps every register to a flop with D the next value and QN its
# inverse, so a free_at_least flop gives !free_at_least, each advance copy
# gives the registered stall, and the main stall flop gives advance. The new
# stall is qualify_at_least & !free_at_least, ORed over the four counts. It
# replaces each of the nine flops at its place, and the flops and their next
# state logic go.
proc eco1_edits {} {
  global stall_drivers
  set stall_flops [flops_matching {^u_compactor/(stall|advance)}]
  set free_flops [flops_matching {^u_compactor/free_at_least\[[0-3]\]}]
  set count_flops {}
  for {set count 0} {$count < 4} {incr count} {
    lappend count_flops {*}[flops_matching "^u_compactor/qualify_at_least\\\[$count\\\]"]
  }
  if {[llength $stall_flops] != 9 || [llength $free_flops] != 4 || [llength $count_flops] != 4} {
    error "found [llength $stall_flops] stall flops, [llength $free_flops] free-count flops\
 and [llength $count_flops] qualify count flops"
  }

  # True qualify counts, from the inverter behind QN or a new one at the flop
  set at_least {}
  foreach flop $count_flops {
    set inverted [pin_net $flop QN]
    set found NULL
    foreach load [$inverted getITerms] {
      set other [$load getInst]
      if {[$load isInputSignal] && [string match INV* [[$other getMaster] getName]]} {
        set found [driven_net $other]
        break
      }
    }
    if {$found eq "NULL"} {
      set found [new_net]
      set inverter [add_cell INVx2_ASAP7_75t_L [dict create A $inverted Y $found]]
      place_at $inverter {*}[$flop getLocation]
    }
    lappend at_least $found
  }

  set above {}
  set pair_gates {}
  foreach count $at_least flop $free_flops {
    set net [new_net]
    lappend pair_gates [add_cell AND2x2_ASAP7_75t_L [dict create A $count B [pin_net $flop QN] Y $net]]
    lappend above $net
  }

  set stall_drivers {}
  set dead {}
  foreach flop $stall_flops {
    set tree [pin_net $flop QN]
    lassign [$flop getLocation] x y
    unchain $flop
    set stall $tree
    if {[string match *stall* [plain [$flop getName]]]} {
      set stall [new_net]
      set inverter [add_cell INVx2_ASAP7_75t_L [dict create A $stall Y $tree]]
      place_at $inverter $x $y
    }
    set gate [add_cell OR4x2_ASAP7_75t_L [dict create A [lindex $above 0] B [lindex $above 1] \
      C [lindex $above 2] D [lindex $above 3] Y $stall]]
    place_at $gate $x $y
    lappend stall_drivers $gate
    lappend dead [pin_net $flop D]
    remove_inst $flop
  }
  foreach gate $pair_gates {
    place_near_loads $gate
  }
  puts "ECO 1: [llength $stall_flops] stall flops replaced, [sweep $dead] gates of their next state removed"
}

# ECO 2: SIGNED COMPARE
# Each term gets a signed_compare_n flop, loaded with the complement of slot
# bit 69 (two above the equality bit) from the input of the inverter that
# drives that bit, so its QN is the signed bit itself. The inversion of bit 31
# is held off when the selected column is coded in the record's page
# (column_select & page_flags, the splitter's schema flags) and, because
# masked equality uses high_bound as a mask, for equality terms, so the three
# XORs may act on every load of their nets. Every operand of the gating comes from a QN pin, so it
# is built as a product of sums, eight cells a term with the flop and XORs:
#   flip = QN(signed_n) & QN(equality) & AND over k of (QN(column_select[k]) | QN(schema_flags[k]))
# The operand and both bounds are stored inverted, and an XOR with flip high
# inverts them back.
proc eco2_edits {} {
  global block db eco_added new_flops flip_gates
  set flip_gates {}
  set lane_paths {}
  for {set lane 0} {[llength [flops_matching "^[literal "g_lane\[$lane\].u_lane/"]"]] > 0} {incr lane} {
    lappend lane_paths "g_lane\[$lane\].u_lane"
  }
  set first_lane [lindex $lane_paths 0]
  if {$first_lane eq ""} {
    error "no lane found"
  }

  # Page flags from the splitter's schema flops, whose QN pins give their
  # complements. Each gets a buffer of its own beside the flop, which drives
  # the long wire to the first lane's terms, so the flop sees only a stub.
  # Placed by its loads instead, the buffer left that wire on the flop's
  # SDFHx1 output, whose far end read 322.7 ps at SS.
  set flags_n {}
  for {set column 0} {$column < 8} {incr column} {
    set schema [flops_matching "^[literal "u_splitter/schema_flags\[$column\]"]\\$"]
    if {[llength $schema] != 1} {
      error "u_splitter/schema_flags\[$column\] is not one flop"
    }
    set complement [new_net]
    set buffer [add_cell BUFx4_ASAP7_75t_L [dict create A [pin_net [lindex $schema 0] QN] Y $complement]]
    place_at $buffer {*}[[lindex $schema 0] getLocation]
    lappend flags_n $complement
  }

  set terms 0
  for {set term 0} {[llength [flops_matching "^[literal "$first_lane/g_term\[$term\].u_term/low_bound\[31\]"]"]] > 0} {incr term} {
    set term_path "$first_lane/g_term\[$term\].u_term"
    set pattern "^[literal $term_path]/"
    set equality [lindex [flops_matching "${pattern}equality"] 0]
    set low [lindex [flops_matching "${pattern}low_bound\\\[31\\\]"] 0]
    if {$equality eq "" || $low eq ""} {
      error "$term_path lacks a bound or equality flop"
    }
    # The sign flop is chained behind a bound flop. The column select
    # flops drive the operand multiplexer, and one more pin on such a net
    # took the new flop's SI pin to 329.8 ps at SS (run 13's second try).
    set field_peers [flops_matching "${pattern}(low_bound|high_bound)"]
    set operand_peers [flops_matching "${pattern}value_n"]

    # Slot bit 67, found behind any buffers, gives the column of bit 69.
    set equality_net [unbuffered [pin_net $equality D]]
    set equality_bit [plain [$equality_net getName]]
    if {![regexp "^[literal $first_lane]/input_columns\\\[(\\d+)\\\]$" $equality_bit -> column]} {
      error "$term_path/equality is loaded from $equality_bit, not from the lane input columns"
    }
    set slot_bit [net "$first_lane/input_columns\[[expr {$column + 2}]\]"]
    set slot_driver [$slot_bit getFirstOutput]
    if {$slot_driver eq "NULL" || ![string match INV* [[[$slot_driver getInst] getMaster] getName]]} {
      error "[plain [$slot_bit getName]] is not driven by an inverter"
    }
    set slot_complement [pin_net [$slot_driver getInst] A]

    # Sign flop, loaded with the complement of signed and not equality, so
    # that its output is the signed range bit.
    set name [string range [$low getName] 0 [string last / [$low getName]]]
    set sign_load [new_net]
    set signed_range [new_net]
    set sign [add_cell SDFHx1_ASAP7_75t_L [dict create D $sign_load QN $signed_range] "${name}signed_compare_n\$_DFF_P_"]
    set sign_gate [add_cell OR2x2_ASAP7_75t_L [dict create A $slot_complement B [pin_net $equality D] Y $sign_load]]
    lappend new_flops $sign $field_peers

    # The equality bit of a slot serves four terms, and their four sign gates
    # would leave its INVx1 driver over the slew target (run 13's first try).
    set equality_driver [[pin_net $equality D] getFirstOutput]
    if {$equality_driver ne "NULL" && [[[$equality_driver getInst] getMaster] getName] eq "INVx1_ASAP7_75t_L"} {
      [$equality_driver getInst] swapMaster [$db findMaster INVx3_ASAP7_75t_L]
      lappend eco_added [$equality_driver getInst]
    }

    # Coded column: the column select flops hold the complement of the
    # one-hot select, so each pair of columns is one OAI22 on the select and
    # flag complements.
    set pairs {}
    set pair_gates {}
    for {set column 0} {$column < 8} {incr column 2} {
      set selects {}
      foreach bit [list $column [expr {$column + 1}]] {
        set select [flops_matching "${pattern}column_select\\\[$bit\\\]"]
        if {[llength $select] != 1} {
          error "$term_path/column_select\[$bit\] is not one flop"
        }
        lappend selects [pin_net [lindex $select 0] QN]
      }
      set pair [new_net]
      lappend pair_gates [add_cell OAI22xp5_ASAP7_75t_L [dict create A1 [lindex $selects 0] A2 [lindex $flags_n $column] \
        B1 [lindex $selects 1] B2 [lindex $flags_n [expr {$column + 1}]] Y $pair]]
      lappend pairs $pair
    }
    set raw_column [new_net]
    set coded_gate [add_cell NOR4xp25_ASAP7_75t_L [dict create A [lindex $pairs 0] B [lindex $pairs 1] \
      C [lindex $pairs 2] D [lindex $pairs 3] Y $raw_column]]

    # Sign inversion for every lane, registered in each lane at edge 2 beside
    # its operands and stored complemented.
    set flip_gate_output [new_net]
    set flip_load [new_net]
    set flip_gate [add_cell NAND2x2_ASAP7_75t_L [dict create A $signed_range B $raw_column Y $flip_gate_output]]
    set flip_buffer [add_cell BUFx12f_ASAP7_75t_L [dict create A $flip_gate_output Y $flip_load]]
    set flips {}
    set flip_flops {}
    foreach lane_path $lane_paths {
      set lane_pattern "^[literal "$lane_path/g_term\[$term\].u_term"]/"
      set lane_low [lindex [flops_matching "${lane_pattern}low_bound\\\[31\\\]"] 0]
      set lane_high [lindex [flops_matching "${lane_pattern}high_bound\\\[31\\\]"] 0]
      set lane_operand [lindex [flops_matching "${lane_pattern}value_n\\\[31\\\]"] 0]
      if {$lane_low eq "" || $lane_high eq "" || $lane_operand eq ""} {
        error "$lane_path/g_term\[$term\] lacks a bound or operand flop"
      }
      # The name is built from the operand flop's own, so that its brackets
      # are escaped as in every other name of the database. Unescaped, the
      # extraction's name map left 180 nets at the new flops without
      # parasitics in sign-off (run 13's second try).
      set lane_prefix [string range [$lane_operand getName] 0 [string first /g_term [$lane_operand getName]]]
      set flip [new_net]
      set flip_flop [add_cell SDFHx1_ASAP7_75t_L [dict create D $flip_load QN $flip] "${lane_prefix}flip_n\\\[$term\\\]\$_DFF_P_"]
      lappend new_flops $flip_flop [flops_matching "${lane_pattern}value_n"]
      lappend flip_flops $flip_flop
      foreach flop [list $lane_operand $lane_low $lane_high] {
        set tree [pin_net $flop QN]
        set raw [detach_driver [$flop findITerm QN]]
        lappend flips [add_cell XOR2x1_ASAP7_75t_L [dict create A $raw B $flip Y $tree]]
      }
    }

    # Each cell goes to the middle of its loads, so loads come first. The
    # buffer drives the four lanes' flops, and the gates ahead of it stay by
    # the first lane's column select flops, whose outputs they read.
    foreach cell [concat $flips $flip_flops [list $flip_buffer]] {
      place_near_loads $cell
    }
    set xs {}
    set ys {}
    foreach select [flops_matching "${pattern}column_select"] {
      lassign [$select getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach cell [concat [list $flip_gate $coded_gate] $pair_gates] {
      place_at $cell [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
    foreach cell [list $sign $sign_gate] {
      place_near_loads $cell
    }
    lappend flip_gates {*}$flips
    incr terms
  }
  if {$terms == 0} {
    error "no term found"
  }
  puts "ECO 2: $terms terms given a sign flop, and a sign inversion flop in each lane"
}

# REPAIR ON THE ECO CELLS
# The resizer may work only on the nets that touch a new cell and on the
# cells along them, so every other cell and net is marked dont_touch while it
# runs. The loads of those nets stay free, because the resizer stops with an
# error (RSZ-3006) rather than buffer ahead of a dont_touch load. Clock nets
# and the cells that were dont_touch before (the spares) stay held. The cells
# that the repair adds or resizes are returned for the legalizer.
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [string toupper [$mterm getName]] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}

# The nets that the ECO creates carry no parasitics in the repair, which read
# about 30 ps optimistic on the stall-driven enables against extraction after
# routing, so setup is repaired with that margin.
set eco_setup_margin 30

proc repair_eco_cells {cells} {
  global block repair_utilization hold_margin eco_setup_margin
  set new {}
  foreach inst $cells {
    dict set new $inst 1
  }
  set free $new
  set free_nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $free_nets $net] || [clock_net $net]} {
        continue
      }
      dict set free_nets $net 1
      foreach other [$net getITerms] {
        dict set free [$other getInst] 1
      }
    }
  }
  set held {}
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
    if {![dict exists $free $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $free_nets $net] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }

  repair_design -max_utilization $repair_utilization
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin -max_utilization $repair_utilization
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization

  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set changed {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# ECO FIGURES
# Worst setup slack at SS in the functional mode: for ECO 1 at the clock gate
# enables that the new stall drives, for ECO 2 at the compactor's qualify
# registers, which the terms feed, and through the flip gates.
proc worst_slack_of {args} {
  set paths [find_timing_paths -path_delay max -corner slow {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no path $args"
  }
  return [get_property [lindex $paths 0] slack]
}

proc failing_endpoints {args} {
  set paths [find_timing_paths -path_delay max -corner slow {*}$args -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  return [llength $paths]
}

proc eco_figures {report} {
  global eco stall_drivers flip_gates
  set_case_analysis 0 [get_ports scan_en]
  set figures {}
  if {$eco == 1} {
    set through {}
    foreach gate $stall_drivers {
      lappend through [get_pins "[$gate getName]/Y"]
    }
    set enables [get_pins -of_objects [get_cells -hierarchical *] -filter "lib_pin_name == ENA"]
    dict set figures stall_enable_slack_ps [format %.1f [worst_slack_of -through $through -to $enables]]
    dict set figures stall_enables_failing [failing_endpoints -through $through -to $enables]
    report_checks -path_delay max -corner slow -through $through -to $enables \
      -fields {fanout cap slew} -digits 1 > $report
  } else {
    set qualify_pins {}
    foreach flop [flops_matching {^u_compactor/qualify}] {
      lappend qualify_pins [get_pins "[$flop getName]/D"]
    }
    set through {}
    foreach gate $flip_gates {
      lappend through [get_pins "[$gate getName]/Y"]
    }
    dict set figures term_register_slack_ps [format %.1f [worst_slack_of -to $qualify_pins]]
    dict set figures flip_path_slack_ps [format %.1f [worst_slack_of -through $through]]
    dict set figures flip_paths_failing [failing_endpoints -through $through]
    report_checks -path_delay max -corner slow -to $qualify_pins -fields {fanout cap slew} -digits 1 > $report
    report_checks -path_delay max -corner slow -through $through -fields {fanout cap slew} -digits 1 >> $report
  }
  unset_case_analysis [get_ports scan_en]
  return $figures
}
