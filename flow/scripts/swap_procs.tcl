# THRESHOLD TWINS
# The SLVT twin of an LVT cell shares its footprint and pins. Cells that drive
# a clock net (clock gates, tree buffers and inverters) keep their threshold,
# because the tree was balanced with them and an ECO must leave it as it is.
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

proc slvt_twin {inst} {
  global db
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master] || [clock_driver $inst]} {
    return NULL
  }
  return [$db findMaster [string range $master 0 end-1]SL]
}

# WORST HOLD SLACK
# The true minimum over both corners and both scan enable cases, so that a
# round that lowers a positive slack is seen and taken back.
proc hold_slack {} {
  set slack {}
  foreach case {0 1} {
    set_case_analysis $case [get_ports scan_en]
    foreach corner {slow fast} {
      set corner_slack [worst_slack -min -corner $corner]
      if {$slack eq {} || $corner_slack < $slack} {
        set slack $corner_slack
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $slack
}
