# Spare cells: the committed plan's sets, fixed on their sites before global placement

set stage spares

source flow/config.tcl
source flow/kit.tcl
read_db $result_dir/3_scan_swap.odb

set db [ord::get_db]
set block [ord::get_db_block]

# plan: name, master, region, x and y in nm, orientation
set plan {}
set source [open $spare_plan]
foreach line [split [read $source] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} continue
  set fields [split $line ,]
  if {[llength $fields] != 6 || ![string match spare_* [lindex $fields 0]]} {
    error "spares: can't read the plan's line '$line'"
  }
  lappend plan $fields
}
close $source
if {![llength $plan]} {
  error "spares: $spare_plan holds no cell"
}

# Sites that the plan may use: on a row of the same orientation and on its site grid, clear of
# the taps, end caps, macros and blockages.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
source flow/row_spans.tcl
set spans [row_spans $block]

proc check_site {name master x y orient} {
  global rows spans
  set width [$master getWidth]
  set on_row 0
  foreach row $rows {
    lassign $row left bottom right row_orient site
    if {$bottom == $y && $x >= $left && $x + $width <= $right && ($x - $left) % $site == 0
        && $row_orient eq $orient} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    error "spares: $name at ($x, $y) $orient is on no row site"
  }
  set other [span_holder $spans $y $x [expr {$x + $width}]]
  if {$other ne ""} {
    error "spares: $name at ($x, $y) overlaps $other"
  }
}

# cells, fixed where the plan puts them
set spares {}
set sets [dict create]
set counts [dict create]
foreach cell $plan {
  lassign $cell name master_name region x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spares: $name is already in the design"
  }
  check_site $name $master $x $y $orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend spares $inst
  take_span spans $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}] $name
  dict incr counts "$region $master_name"
  regexp {^(spare_[a-z]+_[0-9]+)_} $name -> set_name
  dict lappend sets $set_name $inst
}

# every input of a set on its tie cell's output
set tie_nets {}
dict for {set_name insts} $sets {
  set ties {}
  foreach inst $insts {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  if {[llength $ties] != 1} {
    error "spares: set $set_name has [llength $ties] tie cells, not one"
  }
  set tie_net [odb::dbNet_create $block ${set_name}_tie]
  lappend tie_nets $tie_net
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {($inst eq $ties && [$iterm isOutputSignal]) || ($inst ne $ties && [$iterm isInputSignal])} {
        $iterm connect $tie_net
      }
    }
  }
}
global_connect

# Repair, the tree builder, placement and fill would size, buffer or remove cells put in by hand.
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# spares by region and master
file mkdir $report_dir
set report [open $report_dir/spares.txt w]
set total 0
foreach key [lsort [dict keys $counts]] {
  puts $report [format "%-12s %-22s %5d" {*}$key [dict get $counts $key]]
  incr total [dict get $counts $key]
}
puts $report "spares: $total cells in [dict size $sets] sets"
close $report
puts "spares: $total cells in [dict size $sets] sets, fixed"

write_db $result_dir/3_spares.odb

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
