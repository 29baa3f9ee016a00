# Clock-network slew at every corner and mode against the SDC's clock-path limit

source flow/config.tcl
set corners {SS slow TT typical FF fast}
set modes {func constraints/spdm_top.sdc shift constraints/spdm_top_shift.sdc}

# Sign-off's run on the layout: its own copy of the database and its extraction for each corner
# (parasitics/SS.spef and so on), which adds the via resistance that the flow's SPEF leaves out.
set signoff_dir build/signoff/spdm_top_1200mhz
if {[info exists ::env(SIGNOFF_DIR)]} {
  set signoff_dir $::env(SIGNOFF_DIR)
}
set layout_db $signoff_dir/layout/final.odb
set signoff_report $signoff_dir/report.json

# the layout that make built, which the sign-off run must have read
set layout_def $result_dir/final.def
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout_def $::env(LAYOUT_DEF)
}
if {[info exists ::env(CLOCK_SLEW_REPORTS)]} {
  set report_dir $::env(CLOCK_SLEW_REPORTS)
}

# A session a corner and mode: this script again, with CLOCK_SLEW_CORNER and CLOCK_SLEW_MODE set.
# The three corners of a mode run side by side, and each prints its result lines, which this session
# gathers from their logs.
proc drain {channel} {
  global sessions running
  set log [dict get $sessions $channel log]
  while {[gets $channel line] >= 0} {
    puts $log $line
  }
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    dict set sessions $channel ended [catch {close $channel}]
    close $log
    incr running -1
  }
}

if {![info exists ::env(CLOCK_SLEW_CORNER)]} {
  set missing 0
  set spefs [lmap corner [dict keys $corners] {string cat $signoff_dir/parasitics/$corner.spef}]
  foreach file [list $layout_def $layout_db $signoff_report {*}$spefs {*}[dict values $modes]] {
    if {![file readable $file]} {
      puts "FAIL cannot read $file"
      incr missing
    }
  }
  if {$missing} {
    puts "clock slew: FAIL, $missing of its inputs missing"
    exit 1
  }

  # A stale sign-off folder would judge an older layout.
  set stream [open $signoff_report]
  set report [read $stream]
  close $stream
  set layout_hash [lindex [exec sha256sum $layout_def] 0]
  if {![regexp {"inputs":\s*\{([^\}]*)\}} $report -> inputs]} {
    puts "FAIL $signoff_report lists no inputs"
    puts "clock slew: FAIL"
    exit 1
  }
  if {![regexp "\"$layout_hash\"" $inputs]} {
    puts "FAIL the sign-off run in $signoff_dir did not read $layout_def (sha256 $layout_hash)"
    puts "clock slew: FAIL"
    exit 1
  }
  puts "parasitics of the sign-off run in $signoff_dir, which read $layout_def"

  file mkdir $report_dir
  set script [file normalize [info script]]
  set failures 0
  foreach mode [dict keys $modes] {
    set sessions {}
    set running 0
    foreach corner [dict keys $corners] {
      set ::env(CLOCK_SLEW_CORNER) $corner
      set ::env(CLOCK_SLEW_MODE) $mode
      set channel [open |[list openroad -no_init -no_splash -threads 1 -exit $script 2>@1] r]
      fconfigure $channel -blocking 0
      set log_file $report_dir/clock_slew_${mode}_$corner.log
      dict set sessions $channel [dict create corner $corner file $log_file log [open $log_file w] ended 1]
      fileevent $channel readable [list drain $channel]
      incr running
    }
    while {$running} {
      vwait running
    }
    dict for {channel session} $sessions {
      set corner [dict get $session corner]
      set stream [open [dict get $session file]]
      set lines [split [read $stream] \n]
      close $stream
      set results [lsearch -all -inline -regexp $lines {^(result|sinks|over|untimed|unannotated|FAIL) }]
      foreach line $results {
        puts $line
      }
      if {![llength [lsearch -all -inline -glob $results {result *}]]} {
        puts "FAIL $mode $corner: the session ended without a result (see [dict get $session file])"
        incr failures
      } elseif {[dict get $session ended] || [llength [lsearch -all -inline -glob $results {FAIL *}]]} {
        incr failures
      }
    }
  }
  if {$failures} {
    puts "clock slew: FAIL, $failures of [expr {[dict size $modes] * [dict size $corners]}] corners and modes"
    exit 1
  }
  puts "clock slew: PASS at SS, TT and FF in [join [dict keys $modes] { and }]"
  exit 0
}

set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)

# views of the corner, the layout and its parasitics
foreach lib [kit_liberty_files $corner] {
  read_liberty $lib
}
foreach macro $macro_cells {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $layout_db
set layout_spef $signoff_dir/parasitics/$corner.spef

# The SDC asks for clock arrivals, so the parasitics are read before it and again after, when the
# port loads are known.
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get $corners $corner]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_spef $layout_spef
source [dict get $modes $mode]
set_propagated_clock [all_clocks]
read_spef $layout_spef

proc fail {text} {
  global corner mode
  puts "FAIL $mode $corner: $text"
  exit 1
}

# clock-path limits, as the timer holds them from the SDC
set limits {}
set written $report_dir/clock_slew_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set stream [open $written]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[get_clocks \{?([^\]\}]+)\}?\]} $line -> value clock]} {
    dict set limits $clock $value
  }
}
close $stream
foreach clock [all_clocks] {
  if {![dict exists $limits [get_name $clock]]} {
    fail "the SDC sets no clock-path slew limit on [get_name $clock]"
  }
}

# The network of a clock: from its source through buffers, inverters, gates and muxes, ending at the
# clock pins of flops and macros.
set sinks {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set sinks [get_full_name $cell] 1
}
set network {}
set clock_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit [dict get $limits $name]
  set front [get_property $clock sources]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      set driver_name [get_full_name $driver]
      if {[dict exists $seen $driver_name]} continue
      dict set seen $driver_name 1
      dict set network $driver_name [list $driver $name $limit]
      if {[$driver is_top_level_port]} {
        set net [get_nets -quiet [[[[ord::get_db_block] findBTerm $driver_name] getNet] getName]]
      } else {
        set net [get_nets -quiet -of_objects $driver]
      }
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_name [get_full_name $load]
        dict set network $load_name [list $load $name $limit]
        set cell [get_cells -of_objects $load]
        if {[dict exists $sinks [get_full_name $cell]]} {
          dict set clock_pins $load_name 1
          continue
        }
        lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
      }
    }
    set front $next
  }
}
if {![dict size $network]} {
  fail "no clock network found"
}

# parasitics on every net of it
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation \n] {
  if {$line eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} continue
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
    fail "unread line of the annotation report: $line"
  }
  dict set unannotated [string map {\\ {}} $pin_name] 1
}
set bare 0
foreach pin_name [dict keys $network] {
  if {[dict exists $unannotated $pin_name]} {
    incr bare
    if {$bare <= 20} {
      puts "unannotated $mode $corner: $pin_name drives a net without parasitics"
    }
  }
}
if {$bare} {
  fail "$bare pins of the clock network drive nets that [file tail $layout_spef] leaves out"
}

# slew at every pin of it
set worst ""
set worst_slew -1.0
set worst_sink ""
set worst_sink_slew -1.0
set over 0
set untimed 0
dict for {pin_name entry} $network {
  lassign $entry pin clock limit
  set slew [get_property $pin slew_max]
  if {$slew <= 0.0} {
    incr untimed
    if {$untimed <= 20} {
      puts "untimed $mode $corner: $pin_name has no slew"
    }
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst [list $pin_name $clock $limit]
  }
  if {[dict exists $clock_pins $pin_name] && $slew > $worst_sink_slew} {
    set worst_sink_slew $slew
    set worst_sink $pin_name
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 20} {
      puts [format "over %s %s: %s %.1f ps, limit %.1f ps (%s)" $mode $corner $pin_name $slew $limit $clock]
    }
  }
}
lassign $worst worst_pin worst_clock worst_limit
puts [format "result %-5s %s: %d pins, worst %.1f ps at %s (%s, limit %.1f ps), %d over, %d untimed" \
  $mode $corner [dict size $network] $worst_slew $worst_pin $worst_clock $worst_limit $over $untimed]
puts [format "sinks  %-5s %s: %d clock pins of flops and macros, worst %.1f ps at %s" \
  $mode $corner [dict size $clock_pins] $worst_sink_slew $worst_sink]
if {$over || $untimed} {
  fail "$over pins over the limit, $untimed without a slew"
}
