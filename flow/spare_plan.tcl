# Spare-cell plan: each set's cells on free sites next to its grid point, written as a table

set stage spare_plan

source flow/config.tcl
source flow/kit.tcl
read_db $result_dir/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# rows, by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}

# Spans that taps, end caps, macros and blockages hold. Sets join them as they are planned.
source flow/row_spans.tcl
set spans [row_spans $block]

# the cells of a set, with their names and widths
proc set_cells {region} {
  global spare_set spare_flop spare_flop_regions spare_flavour db
  set kinds $spare_set
  if {$region in $spare_flop_regions} {
    lappend kinds $spare_flop
  }
  set cells {}
  set counts [dict create]
  foreach kind $kinds {
    regexp {^([A-Z0-9]+?)x} $kind -> base
    set base [string tolower [expr {$kind eq $spare_flop ? "flop" : $base}]]
    set master [$db findMaster $kind$spare_flavour]
    if {$master eq "NULL"} {
      error "spare plan: no master $kind$spare_flavour"
    }
    set count [expr {[dict exists $counts $base] ? [dict get $counts $base] : 0}]
    dict set counts $base [expr {$count + 1}]
    lappend cells [list $base $count [$master getName] [$master getWidth]]
  }
  # a kind that comes once goes without its number
  set named {}
  foreach cell $cells {
    lassign $cell base count master width
    set suffix [expr {[dict get $counts $base] > 1 ? "${base}_$count" : $base}]
    lappend named [list $suffix $master $width]
  }
  return $named
}

# The nearest free span to a point: the closest rows first, each searched outward from the point.
set search_sites 400
proc find_span {x y width} {
  global rows search_sites spans
  set best {}
  foreach row $rows {
    lassign $row bottom left right orient site top
    set dy [expr {abs(($bottom + $top) / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set start [expr {$left + round(double($x - $width / 2 - $left) / $site) * $site}]
    for {set step 0} {$step <= $search_sites} {incr step} {
      set found 0
      foreach offset [lsort -unique [list $step [expr {-$step}]]] {
        set x0 [expr {$start + $offset * $site}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < $left || $x1 > $right} continue
        if {[span_holder $spans $bottom $x0 $x1] eq ""} {
          set cost [expr {$dy + abs($x0 + $width / 2 - $x)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x0 $bottom $orient]
          }
          set found 1
          break
        }
      }
      if {$found} break
    }
  }
  return $best
}

# grid points: each region's own grid, then the background grid outside the regions
set points {}
foreach {region box grid} $spare_regions {
  lassign $box x0 y0 x1 y1
  lassign $grid across up
  for {set j 0} {$j < $up} {incr j} {
    for {set i 0} {$i < $across} {incr i} {
      lappend points $region [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $across}] [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $up}]
    }
  }
}
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set across [expr {int(double([$core xMax] - [$core xMin]) / $dbu / $spare_background_pitch)}]
set up [expr {int(double([$core yMax] - [$core yMin]) / $dbu / $spare_background_pitch)}]
set x_pitch [expr {double([$core xMax] - [$core xMin]) / $dbu / $across}]
set y_pitch [expr {double([$core yMax] - [$core yMin]) / $dbu / $up}]
for {set j 0} {$j < $up} {incr j} {
  for {set i 0} {$i < $across} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $x_pitch}]
    set y [expr {$core_y0 + ($j + 0.5) * $y_pitch}]
    set inside 0
    foreach {region box grid} $spare_regions {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend points background $x $y
    }
  }
}

# A background point over a macro or the notch has no site near it and is dropped.
set reach_limit [expr {round($spare_background_pitch / 2 * $dbu)}]
set table [list "name,master,region,x_nm,y_nm,orient"]
set numbers [dict create]
foreach {region x y} $points {
  set cells [set_cells $region]
  set width 0
  foreach cell $cells {
    incr width [lindex $cell 2]
  }
  set place [find_span [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width]
  if {$place eq "" || [lindex $place 0] > $reach_limit} {
    if {$region ne "background"} {
      error "spare plan: no room for a $region set near ($x, $y)"
    }
    puts "spare plan: no background set near ([format %.1f $x], [format %.1f $y])"
    continue
  }
  lassign $place cost x0 bottom orient
  set number [expr {[dict exists $numbers $region] ? [dict get $numbers $region] : 0}]
  dict set numbers $region [expr {$number + 1}]
  set set_name [format "spare_%s_%02d" $region $number]
  take_span spans $x0 $bottom [expr {$x0 + $width}] [expr {$bottom + [dict get $spans height]}] $set_name
  foreach cell $cells {
    lassign $cell suffix master cell_width
    lappend table [join [list ${set_name}_$suffix $master $region $x0 $bottom $orient] ,]
    incr x0 $cell_width
  }
}

file mkdir $result_dir
set out [open $result_dir/spare_plan.csv w]
puts $out "# generated by flow/spare_plan.tcl from the floorplan (make spare-plan)"
puts $out [join $table \n]
close $out
dict for {region number} $numbers {
  puts "spare plan: $region $number sets"
}
puts "spare plan: [expr {[llength $table] - 1}] cells"

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
