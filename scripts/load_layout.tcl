# Reads the placed layout for the project's checks: kit views, then the DEF that the flow wrote

source flow/config.tcl
set layout_def $result_dir/6_place.def
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout_def $::env(LAYOUT_DEF)
}

foreach lef [kit_lef_files] {
  read_lef $lef
}
if {[info exists load_timing]} {
  foreach lib [kit_liberty_files SS] {
    read_liberty $lib
  }
  foreach macro $macro_cells {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}
read_def $layout_def

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline, notch and the core's L
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set l_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $notch_x) * ($core_top - $notch_y)}]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass {text} {
  puts "pass $text"
}

proc finish {name} {
  global failures
  if {$failures} {
    puts "$name: $failures failed"
    exit 1
  }
  puts "$name: all passed"
  exit 0
}

# The clock port that reaches a pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
