# Views, constraints and register classes shared by the timing reports; source flow/config.tcl first

# The port SDC sets macro_cells to the macros' Liberty cells, so their names are kept apart.
set macro_names $macro_cells

# LEF and the corner's Liberty
# Sign-off times the clock gates with the conditions on their enable arcs taken out, which the
# sequential libraries of its run folder hold, so those replace the kit's where a run folder is
# given. Returns the number of files replaced.
proc read_corner_views {corner signoff_run} {
  global macro_names platform_dir
  foreach lef [kit_lef_files] {
    read_lef $lef
  }
  set replaced 0
  foreach lib [kit_liberty_files $corner] {
    if {$signoff_run ne "" && [file readable $signoff_run/liberty$lib]} {
      set lib $signoff_run/liberty$lib
      incr replaced
    }
    read_liberty $lib
  }
  foreach macro $macro_names {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  return $replaced
}

# constraints, as sign-off reads them
# The SDC asks for the registers' clock arrivals, so the parasitics (a command) are read before it
# and again after it, when the port loads are known. Without a clock tree the clocks stay ideal.
proc constrain_as_signoff {corner mode sdc_file parasitics clock_tree} {
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built $clock_tree
  uplevel #0 $parasitics
  uplevel #0 [list source $sdc_file]
  if {$clock_tree} {
    set_propagated_clock [all_clocks]
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  uplevel #0 $parasitics
}

# The multiplier's stage registers (st1 to st6) and quotient registers (stq1, stq2)
proc multiplier_register {instance} {
  if {![string match u_pmul.u_mul.* $instance]} {
    return ""
  }
  if {[regexp {\.st[1-6]_[^.]*$} $instance]} {
    return stage
  }
  if {[regexp {\.stq[12]_[^.]*$} $instance]} {
    return quotient
  }
  return ""
}
