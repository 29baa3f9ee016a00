# Worst slack of each port group of spdm_top at one corner (READBACK_CORNER), timed flat on the final
# layout with sign-off's parasitics or through the block's Liberty view (READBACK_PART flat or view)

source flow/config.tcl
set corner $::env(READBACK_CORNER)
set part $::env(READBACK_PART)
set tag [dict get $corner_tags $corner]
set_thread_count 4
suppress_message STA 1212

# layout, sign-off and views folders, release 1.0's unless the make targets of another layout set them
set layout_dir $result_dir
if {[info exists ::env(VIEW_LAYOUT_DIR)]} {
  set layout_dir $::env(VIEW_LAYOUT_DIR)
}
set signoff_dir build/signoff/spdm_top_1200mhz
if {[info exists ::env(VIEW_SIGNOFF_DIR)]} {
  set signoff_dir $::env(VIEW_SIGNOFF_DIR)
}
set view_dir build/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}

# kit cells at the corner, and the macros' typical views
foreach lef [kit_lef_files] {
  read_lef $lef
}
foreach lib [kit_liberty_files $tag] {
  read_liberty $lib
}
foreach macro $macro_cells {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

if {$part eq "flat"} {
  read_def $layout_dir/final.def
  read_spef $signoff_dir/parasitics/$tag.spef
} else {
  # The view stands alone under a top of the same ports, written from the view's netlist.
  read_lef $view_dir/spdm_top.lef
  read_liberty $view_dir/spdm_top_$corner.lib
  set declarations {}
  set netlist [open $view_dir/spdm_top.v]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line]} {
      lappend declarations [string trim $line]
    } elseif {[regexp {^\s*wire} $line]} {
      break
    }
  }
  close $netlist
  set names [lmap declaration $declarations { string trimright [lindex $declaration end] ";" }]
  file mkdir $view_dir/readback
  set wrapper [open $view_dir/readback/spdm_readback.v w]
  puts $wrapper "module spdm_readback ([join $names {, }]);"
  foreach declaration $declarations {
    puts $wrapper "  $declaration"
  }
  puts $wrapper "  spdm_top u_block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $view_dir/readback/spdm_readback.v
  link_design spdm_readback
}

# the functional constraints as sign-off reads them, with the tree built
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
source $sdc_file

# The view's arcs were written under the constraints' derates. READBACK_DERATES=0 takes them off here,
# to show what timing them a second time costs.
if {[info exists ::env(READBACK_DERATES)] && !$::env(READBACK_DERATES)} {
  unset_timing_derate
}

# port groups as the constraints name them
set groups [list \
  doe_in $doe_inputs doe_out $doe_outputs link_in $link_inputs link_out $link_outputs \
  ring_in $ring_inputs ring_out $ring_outputs \
  scan_in $core_scan scan_out $core_scan_out ring_scan_in [get_ports {scan_in[7]}] \
  ring_scan_out [get_ports {scan_out[7]}] resets [get_ports {rst_n ring_rst_n}]]

proc worst_slack {side direction ports} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side $direction $ports -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

foreach {group ports} $groups {
  set direction [expr {[string match *_out $group] ? "-to" : "-from"}]
  foreach side {max min} {
    set slack [worst_slack $side $direction $ports]
    puts [format "readback %s %s %s %s" $part $group [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {$slack eq "" ? "none" : [format %.1f $slack]}]]
  }
}

# insertion delay from each clock port to its registers' and macros' clock pins, midway between early
# and late
proc latencies {clock pins} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -digits 1 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend found [expr {($early + $late) / 2}]
    }
  }
  return [lsort -real $found]
}

if {$part eq "flat"} {
  set macro_pins [get_pins -hierarchical {*.u_macro/clk *.u_macro/wclk *.u_macro/rclk}]
  foreach clock {clk ring_clk} {
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {![get_property [$pin instance] is_macro]} {
        lappend registers $pin
      }
    }
    foreach {kind pins} [list registers $registers macros $macro_pins] {
      set times [latencies $clock $pins]
      if {[llength $times]} {
        puts [format "latency %s %s %d %.1f %.1f %.1f" $clock $kind [llength $times] [lindex $times 0] \
          [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
      }
    }
    puts [format "mean_arrival %s %.1f" $clock [mean_clock_arrival $clock]]
  }
}
