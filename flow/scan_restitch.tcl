# Scan chains stitched again by clock leaf, once the clock tree exists

set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc output_iterm {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# chains as stitched by location
# Each chain is traced from its scan_in port, through the port buffer, along QN to SI. The net that
# feeds its first SI and the buffer input that takes its last QN stay where they are.
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  for {set step 0} {$head eq "" && $net ne "NULL" && $step < 8} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$head eq "" && $next ne ""} {
      set net $next
    }
  }
  if {$head eq ""} {
    error "scan restitch: scan_in\[$chain\] reaches no SI"
  }
  set flops {}
  set seen {}
  set net $head
  while {$net ne "NULL"} {
    set found ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
        set found [$iterm getInst]
      }
    }
    if {$found eq ""} break
    if {[dict exists $seen $found]} {
      error "scan restitch: chain $chain loops at [$found getName]"
    }
    dict set seen $found 1
    lappend flops $found
    set net [[$found findITerm QN] getNet]
  }

  set driver [output_iterm [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set tail ""
  for {set step 0} {$tail eq "" && $driver ne "" && $step < 8} {incr step} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set source [output_iterm [$input getNet]]
    if {$source ne "" && [is_scan_flop [$source getInst]]} {
      set tail $input
    }
    set driver $source
  }
  if {$tail eq "" || [$tail getNet] ne $net || ![llength $flops]} {
    error "scan restitch: chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  dict set chains $chain [dict create head $head tail $tail flops $flops]
}

# leaves and their arrivals at FF
# A leaf is the net on a flop's CLK pin. Its arrival is the mean of the early and late arrival of
# the rising edge at one of its flops, since the flops of one leaf differ only by the leaf wire.
set leaf_arrival {}
set domain_flops {}
set domain_chains {}
dict for {chain record} $chains {
  set domain ""
  foreach inst [dict get $record flops] {
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    set clock_pin [get_pins $name/CLK]
    set clock [get_name [get_property $clock_pin clocks]]
    if {$domain eq ""} {
      set domain $clock
    } elseif {$clock ne $domain} {
      error "scan restitch: chain $chain holds flops of $domain and $clock"
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_arrival $leaf]} {
      with_output_to_variable text [list report_arrival -scene fast -digits 3 $clock_pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "scan restitch: no arrival of $clock at [get_full_name $clock_pin]"
      }
      dict set leaf_arrival $leaf [expr {($early + $late) / 2.0}]
    }
    dict lappend domain_flops $domain $inst
  }
  dict lappend domain_chains $domain $chain
}

# synchronizer pairs
# A first stage's QN must feed only its second stage, so the second stage follows the first and the
# pair moves as one. It goes with the second stage's leaf, so that where the two stages hang on
# different leaves only the link between them, which the functional path between them shares, or
# the link into the first stage can meet a later clock.
proc synchronizer_units {flops} {
  set names {}
  foreach inst $flops {
    dict set names [$inst getName] $inst
  }
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    set first [string map {.stage2 .stage1} $name]
    if {$first ne $name && [dict exists $names $first]} continue
    set second [string map {.stage1 .stage2} $name]
    if {$second ne $name && [dict exists $names $second]} {
      lappend units [list $inst [dict get $names $second]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Flops of one leaf in order of location: each next the nearest to the last, from the one nearest
# to where the chain stands.
proc order_by_location {units from} {
  set ordered {}
  while {[llength $units]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set here [center [lindex $unit 0]]
      set gap [distance $from $here]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend ordered $unit
    set from [center [lindex $unit end]]
    set units [lreplace $units $best $best]
  }
  return $ordered
}

# new order, a clock domain at a time
# Leaves are taken from the latest arrival to the earliest, so that a link between two leaves goes
# to a leaf whose clock arrives no later than its own. Each leaf goes to the chain whose end lies
# nearest, while that chain is short of its length, and a leaf that overfills it continues on the
# next chain. A synchronizer pair is never split.
set new_chains {}
dict for {domain members} $domain_chains {
  set flops [dict get $domain_flops $domain]
  set leaf_units {}
  foreach unit [synchronizer_units $flops] {
    dict lappend leaf_units [[[lindex $unit end] findITerm CLK] getNet] $unit
  }
  set leaves [lsort -real -decreasing -stride 2 -index 1 [dict map {leaf units} $leaf_units {
    dict get $leaf_arrival $leaf
  }]]

  set total [llength $flops]
  set count [llength $members]
  set index 0
  foreach chain $members {
    set length [expr {($index + 1) * $total / $count - $index * $total / $count}]
    dict set room $chain $length
    dict set order $chain {}
    set driver [output_iterm [dict get $chains $chain head]]
    if {$driver ne ""} {
      dict set chain_end $chain [center [$driver getInst]]
    } else {
      dict set chain_end $chain [center [lindex [dict get $chains $chain flops] 0]]
    }
    incr index
  }

  foreach {leaf arrival} $leaves {
    set units [dict get $leaf_units $leaf]
    while {[llength $units]} {
      set chosen ""
      set chosen_distance -1
      foreach chain $members {
        if {[dict get $room $chain] <= 0} continue
        foreach unit $units {
          set gap [distance [dict get $chain_end $chain] [center [lindex $unit 0]]]
          if {$chosen_distance < 0 || $gap < $chosen_distance} {
            set chosen $chain
            set chosen_distance $gap
          }
        }
      }
      set overflow [expr {$chosen eq ""}]
      if {$overflow} {
        set chosen [lindex $members end]
      }
      set ordered [order_by_location $units [dict get $chain_end $chosen]]
      set taken 0
      foreach unit $ordered {
        if {[dict get $room $chosen] <= 0 && !$overflow} break
        foreach inst $unit {
          dict lappend order $chosen $inst
        }
        dict incr room $chosen -[llength $unit]
        dict set chain_end $chosen [center [lindex $unit end]]
        incr taken
      }
      set units [lrange $ordered $taken end]
    }
  }
  foreach chain $members {
    dict set new_chains $chain [dict get $order $chain]
  }
}

# links before and after
proc link_summary {label chains_of} {
  set links 0
  set crossing 0
  set later 0
  set length 0
  set later_links {}
  dict for {chain flops} $chains_of {
    set previous ""
    foreach inst $flops {
      if {$previous ne ""} {
        incr links
        incr length [distance [center $previous] [center $inst]]
        set launch [[$previous findITerm CLK] getNet]
        set capture [[$inst findITerm CLK] getNet]
        if {$launch ne $capture} {
          incr crossing
          set lateness 0
          if {[dict exists $::leaf_arrival $capture] && [dict exists $::leaf_arrival $launch]} {
            set lateness [expr {[dict get $::leaf_arrival $capture] - [dict get $::leaf_arrival $launch]}]
          }
          if {$lateness > 0} {
            incr later
            lappend later_links [format "%s -> %s, %.1f ps" [$previous getName] [$inst getName] $lateness]
          }
        }
      }
      set previous $inst
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "scan restitch %s: %d links, %d across leaves, %d of them into a later leaf, %.0f um between flops" \
    $label $links $crossing $later [expr {double($length) / $dbu}]]
  return $later_links
}
link_summary "by location" [dict map {chain record} $chains { dict get $record flops }]
foreach link [link_summary "by leaf" $new_chains] {
  puts "scan restitch: into a later leaf $link"
}

# stitching
dict for {chain flops} $new_chains {
  if {[string match *.stage1* [[lindex $flops end] getName]]} {
    error "scan restitch: chain $chain would end on synchronizer stage [[lindex $flops end] getName]"
  }
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
}
dict for {chain flops} $new_chains {
  set previous [dict get $chains $chain head]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set tail [dict get $chains $chain tail]
  $tail disconnect
  $tail connect $previous
  puts "scan restitch: chain $chain, [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
