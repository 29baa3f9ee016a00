# Technology, cells, macros and timing views

set_thread_count $threads

foreach lef [kit_lef_files] {
  read_lef $lef
}

# Stages up to detailed placement time the slow corner alone. From the clock tree on, a stage sets
# corners to {slow fast}, so that hold is repaired at FF too. The macros have one typical view,
# which serves both corners under the SDC's derates.
if {![info exists corners]} {
  set corners {slow}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach lib [kit_liberty_files $tag] {
    read_liberty {*}$corner_option $lib
  }
  foreach macro $macro_cells {
    set macro_lib $platform_dir/lib/NLDM/$macro.lib
    # A library is read once a session, so the second corner gets a run-time copy under its own name.
    if {$corner ne [lindex $corners 0]} {
      file mkdir $result_dir/lib
      set source [open $macro_lib]
      set text [read $source]
      close $source
      set macro_lib $result_dir/lib/${macro}_$corner.lib
      set copy [open $macro_lib w]
      puts -nonewline $copy [regsub "^library\\($macro\\)" $text "library(${macro}_$corner)"]
      close $copy
    }
    read_liberty {*}$corner_option $macro_lib
  }
}

set_dont_use $layout_dont_use

# Slew repair, with a share of the limit in hand (percent). The scan enable switches between
# capture and shift, but a net that case analysis holds is left out of the repair, so the case is
# lifted while the nets are repaired.
proc repair_slews {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

# Hold repair may also take the kit's delay cells, which give more delay for their area than a
# buffer. Every other repair is barred from them, so that none lands on a late path. Hold repair
# keeps a setup margin of its own, which it would otherwise spend down to zero, and slews are
# repaired again behind it, since a delay cell on a long wire is slow to switch.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {margin slew_margin} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin
  set_dont_use $::hold_delay_cells
  repair_slews $slew_margin
}
