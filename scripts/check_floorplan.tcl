# Floorplan and scan targets on the placed layout and the flow's settings

source scripts/load_layout.tcl

# flow settings against the targets
if {$start_utilization != 0.54} {
  fail "settings: starting utilization is $start_utilization, the target is 0.54"
}
if {$width_over_height != 1.6} {
  fail "settings: aspect is $width_over_height, the target is 1.6"
}
if {$scan_chain_count != 8} {
  fail "settings: $scan_chain_count scan chains, the target is 8"
}
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  if {![regexp {^M([1-9])-M([1-9])$} $range -> low high] || $low < 1 || $high > 7} {
    fail "settings: $name layers $range leave M1 to M7"
  }
}

# outline
if {abs($width / $height - 1.6) > 0.01} {
  fail [format "outline: die %.3f x %.3f um is %.3f to 1" $width $height [expr {$width / $height}]]
} else {
  pass [format "outline: die %.3f x %.3f um, core L of %.1f um2" $width $height $l_area]
}

# utilization over the L as laid out; the start is scripts/check_start_utilization.tcl's
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "info utilization: %.1f%% over the L as laid out, with taps, scan, clock tree and buffers, without fill" \
  [expr {100 * $placed_area / $l_area}]]

# keep-outs: the notch has a placement blockage, a routing blockage on every routing layer, no row
# and no cell
proc covers_notch {box margin} {
  global dbu notch_x notch_y width height
  expr {[$box xMin] <= ($notch_x + $margin) * $dbu + 1 && [$box yMin] <= ($notch_y + $margin) * $dbu + 1
        && [$box xMax] >= $width * $dbu - 1 && [$box yMax] >= $height * $dbu - 1}
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers_notch [$blockage getBBox] 0]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "keep-out: no placement blockage covers the notch"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  if {[covers_notch [$obstruction getBBox] 0.2]} {
    lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] ni $blocked_layers} {
    fail "keep-out: [$layer getName] is not blocked over the notch"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x * $dbu + 1 && [$box yMin] >= $notch_y * $dbu - 1} {
    fail "keep-out: row [$row getName] enters the notch"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x * $dbu + 1 && [$box yMax] > $notch_y * $dbu + 1} {
    incr intruders
  }
}
if {$intruders} {
  fail "keep-out: $intruders instances lie in the notch"
} else {
  pass "keep-out: the notch is blocked on every layer and empty"
}

# pin sides
proc pin_centre {bterm} {
  global dbu
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return ""
}
set sides {
  west          {sha_* key_* rng_*}
  south         {ring_in_* ring_out_* clk rst_n ring_clk ring_rst_n scan_en scan_in* scan_out*}
  notch_corner  {doe_abort doe_busy doe_error}
  notch_east    {doe_req_*}
  notch_north   {doe_rsp_*}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {candidate patterns} $sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  set centre [pin_centre $bterm]
  if {$side eq "" || $centre eq ""} {
    fail "pins: $name has no side or no pin"
    incr misplaced
    continue
  }
  lassign $centre x y
  switch $side {
    west { set ok [expr {$x < 0.5}] }
    south { set ok [expr {$y < 0.5}] }
    notch_corner { set ok [expr {abs($x - $notch_x) < 0.5 && $y > $notch_y && $y - $notch_y < 2.0}] }
    notch_east { set ok [expr {abs($x - $notch_x) < 0.5 && $y > $notch_y}] }
    notch_north { set ok [expr {abs($y - $notch_y) < 0.5 && $x > $notch_x}] }
  }
  if {!$ok} {
    fail [format "pins: %s at (%.2f, %.2f) is not on the %s side" $name $x $y $side]
    incr misplaced
  }
}
if {!$misplaced} {
  pass "pins: every port on its side"
}

# macros: all nine at their paths, flush with an edge of the L, pins facing the logic, and clear
# of the inner corner
set expected_macros {
  u_mbox.u_rx_ram.u_macro u_mbox.u_tx_ram.u_macro u_transcript.u_ram0.u_macro u_transcript.u_ram1.u_macro
  u_cert.u_ram0.u_macro u_cert.u_ram1.u_macro u_cert.u_ram2.u_macro u_pmul.u_fram0.u_macro u_pmul.u_fram1.u_macro
}
set found_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend found_macros [$inst getName]
  }
}
if {[lsort $found_macros] ne [lsort $expected_macros]} {
  fail "macros: found [lsort $found_macros]"
}
proc edge_gaps {box} {
  # distance in um from each side of a box to the edge of the core's L beyond it
  global dbu notch_x notch_y core_left core_bottom core_right core_top
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  set east_limit [expr {$y1 > $notch_y ? $notch_x : $core_right}]
  set north_limit [expr {$x1 > $notch_x ? $notch_y : $core_top}]
  dict create west [expr {$x0 - $core_left}] south [expr {$y0 - $core_bottom}] \
    east [expr {$east_limit - $x1}] north [expr {$north_limit - $y1}]
}
foreach name $found_macros {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set gaps [edge_gaps $box]
  set flush [lsort -real [dict values $gaps]]
  if {[lindex $flush 0] > 0.1} {
    fail [format "macros: %s is %.2f um from the nearest edge of the L" $name [lindex $flush 0]]
  }
  # the side of the placed macro that holds its signal pins
  set transform [odb::dbTransform]
  set pin_x 0.0
  set pin_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set pin_x [expr {$pin_x / $count}]
  set pin_y [expr {$pin_y / $count}]
  set side_distance [dict create west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}] \
    south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]
  set pin_side [lindex [lsort -real -stride 2 -index 1 $side_distance] 0]
  if {[dict get $gaps $pin_side] < 1.0} {
    fail "macros: $name has its pins on the $pin_side side, against the edge"
  }
  set corner_x [expr {$notch_x * $dbu}]
  set corner_y [expr {$notch_y * $dbu}]
  set dx [expr {max([$box xMin] - $corner_x, $corner_x - [$box xMax], 0) / double($dbu)}]
  set dy [expr {max([$box yMin] - $corner_y, $corner_y - [$box yMax], 0) / double($dbu)}]
  if {max($dx, $dy) < 10.0} {
    fail [format "macros: %s lies %.2f um from the inner corner, inside its 10 um channel" $name [expr {max($dx, $dy)}]]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macros: $name is not fixed"
  }
  puts [format "info macros: %s %s at (%.2f, %.2f), pins %s" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $pin_side]
}

# scan chains: scan_in[k] through SI and QN to scan_out[k], the spare flops off them
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    dict set scan_flops [$inst getName] 0
  }
}
puts "info scan: $spare_flops spare flops, not counted"

# The SI pins and ports that a net reaches, through the buffers and inverter pairs that repairs put on links.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
      continue
    }
    set out [$inst findITerm Y]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend found {*}[scan_loads [$out getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}

for {set chain 0} {$chain < 8} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    if {[llength $next] > 1} {
      fail "scan: chain $chain forks at [$net getName]"
    }
    if {![llength $next]} break
    set next [lindex $next 0 1]
    set name [$next getName]
    if {![dict exists $scan_flops $name]} {
      fail "scan: the spare flop $name is on chain $chain"
      break
    }
    if {[dict get $scan_flops $name]} {
      fail "scan: $name is on two chains"
      break
    }
    dict set scan_flops $name 1
    lappend clocks [clock_source [$next findITerm CLK]]
    incr length
    set last $name
    set net [[$next findITerm QN] getNet]
  }
  set reaches_port [expr {[list port "scan_out\[$chain\]"] in $loads}]
  set wanted [expr {$chain == 7 ? "ring_clk" : "clk"}]
  set foreign [llength [lsearch -all -exact -not $clocks $wanted]]
  if {!$length || !$reaches_port} {
    fail "scan: chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  } elseif {$foreign} {
    fail "scan: chain $chain has $foreign flops not on $wanted"
  } elseif {[string match *.stage1* $last]} {
    fail "scan: chain $chain ends on the synchronizer stage $last"
  } else {
    pass "scan: chain $chain, $length flops on $wanted"
  }
}
set unchained [llength [lsearch -all -exact [dict values $scan_flops] 0]]
if {$unchained} {
  fail "scan: $unchained scan flops are on no chain"
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    fail "scan: [$inst getName] is not a scan flop"
  }
}

# supply pins on the top layer of the grid; sign-off holds the signal wires to M7
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {![llength $layers] || [lsort -unique $layers] ne {M9}} {
    fail "supply: $net pins on [lsort -unique $layers], not on M9"
  }
}

finish "floorplan and scan check"
