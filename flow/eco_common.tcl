# Settings and procedures shared by the ECO stages of release 1.1

source flow/config.tcl
set corners {slow fast}
set result_dir build/eco/flow
set report_dir $result_dir/reports
set eco_prefix eco_
source flow/kit.tcl

# cells of release 1.0 in the database: all but the ECO's own
proc released_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "${::eco_prefix}*" [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Released cells are held while the legalizer places new ones, so that only new cells move.
proc hold_cells {cells} {
  set held {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} continue
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $held
}

proc restore_held {held} {
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
}

proc cell_origins {cells} {
  set origins [dict create]
  foreach inst $cells {
    dict set origins $inst [$inst getLocation]
  }
  return $origins
}

# Released cells must stay where they were.
proc check_unmoved {origins} {
  set moved 0
  dict for {inst origin} $origins {
    if {[$inst getLocation] ne $origin} {
      puts "moved: [$inst getName] from $origin to [$inst getLocation]"
      incr moved
    }
  }
  if {$moved} {
    error "$::stage: $moved released cells moved"
  }
}

# Cells that a repair adds get the ECO's prefix, so that none takes the name of a removed cell.
proc name_new_cells {released} {
  set known [dict create]
  foreach inst $released {
    dict set known $inst 1
  }
  set renamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $known $inst] || [string match "${::eco_prefix}*" [$inst getName]]} continue
    $inst rename "${::eco_prefix}[$inst getName]"
    incr renamed
  }
  return $renamed
}

# counts of the ECO's cells, by master
proc report_eco_cells {file_name} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${::eco_prefix}*" [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set out [open $file_name w]
  set total 0
  foreach master [lsort [dict keys $counts]] {
    puts $out "$master [dict get $counts $master]"
    incr total [dict get $counts $master]
  }
  puts $out "total $total"
  close $out
  puts "eco cells: $total"
}
