# Multiplier register fanout (at most 24 loads) and stage spread (worst setup slacks within 80 ps, on
# the routed database)

set load_timing 1
source scripts/load_layout.tcl

# A placed layout is timed on estimated wires with ideal clocks; a routed one, given its SPEF by
# LAYOUT_SPEF, with its clock tree and extracted wires.
if {[info exists ::env(LAYOUT_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $::env(LAYOUT_SPEF)
} else {
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

set max_loads 24
set max_spread 80.0

# Loads of a net, counted through buffers and inverters to the pins that use the value.
proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV|HB)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      incr count [loads_of [$output getNet]]
    } else {
      incr count
    }
  }
  return $count
}

set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_pmul.u_mul.* $name]} continue
  if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [[$inst getMaster] findMTerm QN] eq "NULL"} continue
  lappend registers $inst
}
if {![llength $registers]} {
  fail "fanout: no register found under u_pmul.u_mul"
}

# fanout
set worst_loads 0
set worst_register ""
set over 0
foreach inst $registers {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  set loads [loads_of $net]
  if {$loads > $worst_loads} {
    set worst_loads $loads
    set worst_register [$inst getName]
  }
  if {$loads > $max_loads} {
    incr over
    if {$over <= 100} {
      puts "info fanout: [$inst getName] drives $loads loads"
    }
  }
}
if {$over} {
  fail "fanout: $over registers drive more than $max_loads loads, the most $worst_loads ($worst_register)"
} else {
  pass "fanout: [llength $registers] registers, the most $worst_loads loads ($worst_register)"
}

# stage spread: the worst setup slack at the data pins of each stage's registers
set stage_slack {}
foreach inst $registers {
  set name [$inst getName]
  if {![regexp {\.(st[1-6]|stq[12])_[^.]*$} $name -> stage]} continue
  set pin [get_pins -quiet [list [string map {\\[ [ \\] ]} $name]/D]]
  if {$pin eq ""} {
    fail "spread: no data pin found on $name"
    continue
  }
  set slack [get_property $pin slack_max]
  if {![dict exists $stage_slack $stage] || $slack < [dict get $stage_slack $stage]} {
    dict set stage_slack $stage $slack
  }
}
set missing {}
foreach stage {st1 st2 st3 st4 st5 st6 stq1 stq2} {
  if {![dict exists $stage_slack $stage]} {
    lappend missing $stage
  } else {
    puts [format "info stage %-4s worst setup slack %8.1f ps" $stage [dict get $stage_slack $stage]]
  }
}
if {[llength $missing]} {
  fail "spread: no registers found for the stages $missing"
} else {
  set slacks [lsort -real [dict values $stage_slack]]
  set spread [expr {[lindex $slacks end] - [lindex $slacks 0]}]
  if {![info exists ::env(LAYOUT_SPEF)]} {
    # The repair after the clock tree brings the stages together, so a placed layout only reports
    # the spread, which is judged on the routed database.
    puts [format "info spread: the stages' worst setup slacks span %.1f ps at placement, judged after routing" $spread]
  } elseif {$spread > $max_spread} {
    fail [format "spread: the stages' worst setup slacks span %.1f ps, more than %.0f" $spread $max_spread]
  } else {
    pass [format "spread: the stages' worst setup slacks span %.1f ps" $spread]
  }
}

finish "multiplier fanout and stage spread"
