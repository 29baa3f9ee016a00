# Technology, cells, macros and timing views

set_thread_count $threads

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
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
  foreach flavour {LVT SLVT} {
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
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
