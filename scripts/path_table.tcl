# Failing setup endpoints by class at one corner and mode, with the make-up of each class's worst path

source flow/config.tcl
source scripts/timing_views.tcl
set_thread_count 4

proc fail {text} {
  puts "FAIL path table: $text"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc readable {file what} {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $what $file"
  }
}

# Every read goes through this, so that an input that fails to load fails the table.
proc load {what args} {
  if {[catch {uplevel #0 $args} result]} {
    fail "cannot read $what: $result"
  }
  return $result
}

# inputs
# A layout (LAYOUT_DEF, SPEF) is timed with propagated clocks on its parasitics, a netlist (NETLIST)
# with ideal clocks and no wires.
set corner [setting CORNER SS]
set mode [setting MODE func]
set sdc_names {func spdm_top.sdc shift spdm_top_shift.sdc}
if {$corner ni {SS TT FF}} {
  fail "CORNER is $corner, not SS, TT or FF"
}
if {![dict exists $sdc_names $mode]} {
  fail "MODE is $mode, not func or shift"
}
set constraints [setting CONSTRAINTS constraints]
set sdc_file $constraints/[dict get $sdc_names $mode]
readable $sdc_file "the SDC"
set signoff_run [setting LIBERTY_DIR ""]
if {$signoff_run ne "" && ![file isdirectory $signoff_run/liberty]} {
  fail "LIBERTY_DIR $signoff_run has no liberty folder"
}
set out [setting OUT build/path_table.rst]

set netlist [setting NETLIST ""]
if {$netlist ne ""} {
  if {[setting LAYOUT_DEF ""] ne "" || [setting SPEF ""] ne ""} {
    fail "NETLIST is set, so LAYOUT_DEF and SPEF must not be"
  }
  readable $netlist "the netlist"
  set design $netlist
  set parasitics {}
} else {
  set design [setting LAYOUT_DEF $result_dir/final.def]
  set spef [setting SPEF $result_dir/final.spef]
  readable $design "the layout"
  readable $spef "the parasitics"
  set parasitics [list read_spef $spef]
}

# views and design
set replaced [load "the views of $corner" read_corner_views $corner $signoff_run]
if {$netlist ne ""} {
  load "the netlist $netlist" read_verilog $netlist
  load "the netlist $netlist" link_design spdm_top
} else {
  load "the layout $design" read_def $design
}
if {[ord::get_db_block] eq "NULL" || [llength [[ord::get_db_block] getInsts]] == 0} {
  fail "$design holds no design"
}

# A layout must have its clock trees, that is no register clock pin on a clock port's own net.
set clock_tree [expr {$netlist eq ""}]
if {$clock_tree} {
  foreach port {clk ring_clk} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "$design has no net on the clock port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] && [get_property $pin is_register_clock]} {
        fail "$design has no clock tree: [get_full_name $pin] is on the port $port"
      }
    }
  }
}

load "the constraints $sdc_file" constrain_as_signoff $corner $mode $sdc_file $parasitics $clock_tree

# A SPEF of another layout leaves loaded nets without parasitics, which the timer would take as
# ideal wires. Spare cells and unused outputs drive no load, and have none.
if {$netlist eq ""} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set section ""
  set partial ""
  set missing {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section partial
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$section eq "" || ![llength $pin]} {
      fail "cannot read the parasitics' annotation report at '$line'"
    }
    set net [$pin net]
    if {$section eq "partial"} {
      lappend missing $name
    } elseif {$net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                                || [llength [get_ports -quiet -of_objects $net]])} {
      lappend missing $name
    }
  }
  if {$partial eq ""} {
    fail "no count of partly annotated drivers in the parasitics' annotation report"
  }
  if {[llength $missing]} {
    fail "loaded drivers of $design with no or only part of their parasitics in $spef: [llength $missing], the first [lindex $missing 0]"
  }
}

# the session's own end checks, where it has them
if {[info exists ::env(REPORT_CHECKS)]} {
  source $::env(REPORT_CHECKS)
}

# classes
set class_names {
  crossing "crossing"
  input "port input"
  output "port output"
  sram_read "SRAM read"
  sram_write "SRAM write and address"
  clock_gate "clock-gate enable"
  multiplier "multiplier stage"
  within "register to register within a unit"
  across "register to register across units"
}
set class_rules {
  crossing "launch and capture clocks differ (clk and ring_clk)"
  input "the startpoint is an input port"
  output "the endpoint is an output port"
  sram_read "the startpoint is an output of an SRAM macro (MACROS)"
  sram_write "the endpoint is an input pin of an SRAM macro"
  clock_gate "the endpoint is the ENA or SE pin of a clock gate (ICG cells)"
  multiplier "the launch or capture register is a stage register of u_pmul.u_mul (st1_ to st6_, stq1_, stq2_)"
  within "launch and capture register lie in the same unit"
  across "launch and capture register lie in different units"
}
set class_rules [string map [list MACROS [join $macro_names {, }]] $class_rules]
set classes [dict keys $class_names]

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# A unit is the second level of the instance path under u_pmul, u_ctrl and u_transcript, and the
# first level elsewhere.
proc unit_of {instance} {
  set levels [split $instance .]
  if {[llength $levels] < 2} {
    return spdm_top
  }
  if {[lindex $levels 0] in {u_pmul u_ctrl u_transcript} && [llength $levels] > 2} {
    return [join [lrange $levels 0 1] .]
  }
  return [lindex $levels 0]
}

proc pin_instance {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [$pin instance]]
}

# An end is a port, an SRAM macro, a clock gate's enable, a register, or else unknown ("").
proc pin_kind {instance cell pin_name side} {
  global macro_names registers
  if {$instance eq ""} {
    return port
  }
  if {$cell in $macro_names} {
    return macro
  }
  if {$side eq "end" && [string match ICG* $cell] && $pin_name in {ENA SE}} {
    return clock_gate
  }
  if {[dict exists $registers $instance]} {
    return register
  }
  return ""
}

proc classify {entry} {
  dict with entry {}
  if {$start_kind eq "" || $end_kind eq ""} {
    return ""
  }
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return crossing
  }
  if {$start_kind eq "port"} {
    return input
  }
  if {$end_kind eq "port"} {
    return output
  }
  if {$start_kind eq "macro"} {
    return sram_read
  }
  if {$end_kind eq "macro"} {
    return sram_write
  }
  if {$end_kind eq "clock_gate"} {
    return clock_gate
  }
  if {[multiplier_register $start_instance] ne "" || [multiplier_register $end_instance] ne ""} {
    return multiplier
  }
  if {[unit_of $start_instance] eq [unit_of $end_instance]} {
    return within
  }
  return across
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

proc cell_of {pin instance} {
  if {$instance eq ""} {
    return ""
  }
  return [get_property [$pin instance] ref_name]
}

# setup endpoints, the worst path of each
# Passing endpoints are classed too, so that a class keeps its worst slack and path once it meets.
# An endpoint can end paths of more than one group (a clock's and a max-delay bound), so the worst
# of them is kept.
set ends {}
set worst_path {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set end_pin [get_property $path endpoint]
  set end_name [get_full_name $end_pin]
  if {[dict exists $ends $end_name] && [dict get $ends $end_name slack] <= $slack} continue
  set start_pin [get_property $path startpoint]
  set start_instance [pin_instance $start_pin]
  set end_instance [pin_instance $end_pin]
  set start_cell [cell_of $start_pin $start_instance]
  set end_cell [cell_of $end_pin $end_instance]
  set end_pin_name [expr {$end_instance eq "" ? "" : [get_property $end_pin lib_pin_name]}]
  dict set ends $end_name [dict create slack $slack start [get_full_name $start_pin] end $end_name \
    start_clock [clock_name [get_property $path startpoint_clock]] \
    end_clock [clock_name [get_property $path endpoint_clock]] \
    start_instance $start_instance end_instance $end_instance \
    start_kind [pin_kind $start_instance $start_cell "" start] \
    end_kind [pin_kind $end_instance $end_cell $end_pin_name end]]
  dict set worst_path $end_name $path
}

set unclassified {}
foreach class $classes {
  set count($class) 0
  set total($class) 0.0
}
foreach {end_name record} $ends {
  set class [classify $record]
  if {$class eq ""} {
    lappend unclassified $end_name
    continue
  }
  dict set ends $end_name class $class
  if {[dict get $record slack] < 0} {
    incr count($class)
    set total($class) [expr {$total($class) + [dict get $record slack]}]
  }
  if {![info exists worst($class)] || [dict get $record slack] < [dict get $ends $worst($class) slack]} {
    set worst($class) $end_name
  }
}
if {[llength $unclassified]} {
  foreach end_name [lrange $unclassified 0 9] {
    set record [dict get $ends $end_name]
    puts "unclassified: [dict get $record start] -> $end_name, slack [format %.1f [dict get $record slack]] ps"
  }
  fail "endpoints in no class: [llength $unclassified], the first [lindex $unclassified 0]"
}

# make-up of each class's worst data path, from the timer's path points
# The path objects are gone after the next report or search, so this is done first. The arc from an
# input port to its first cell is not counted as wire, because one of the timers books the driving
# cell's delay on it.
proc cell_kind {cell} {
  global cell_kinds
  if {![info exists cell_kinds($cell)]} {
    set kind logic
    set library_cell [lindex [get_lib_cells -quiet */$cell] 0]
    if {$library_cell eq ""} {
      fail "no Liberty cell $cell"
    }
    if {[get_property $library_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $library_cell is_inverter]} {
      set kind inverter
    }
    set cell_kinds($cell) $kind
  }
  return $cell_kinds($cell)
}

foreach class $classes {
  if {![info exists worst($class)]} continue
  set end_name $worst($class)
  set depth 0
  set buffers 0
  set inverters 0
  set wire 0.0
  set previous ""
  set path_points [get_property [dict get $worst_path $end_name] points]
  foreach point $path_points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set instance [pin_instance $pin]
    if {$previous ne ""} {
      lassign $previous previous_instance previous_arrival
      if {$instance eq "" || $instance ne $previous_instance} {
        if {$previous_instance ne ""} {
          set wire [expr {$wire + $arrival - $previous_arrival}]
        }
      } elseif {[get_property $pin direction] eq "output"} {
        incr depth
        switch [cell_kind [get_property [$pin instance] ref_name]] {
          buffer { incr buffers }
          inverter { incr inverters }
        }
      }
    }
    set previous [list $instance $arrival]
  }
  dict set ends $end_name depth $depth
  dict set ends $end_name buffers $buffers
  dict set ends $end_name inverters $inverters
  dict set ends $end_name wire $wire
  dict set ends $end_name first_arrival [get_property [lindex $path_points 0] arrival]
  dict set ends $end_name arrival [lindex $previous 1]
}

# the timer's own totals
set wns ""
set tns 0.0
set failing 0
foreach {end_name record} $ends {
  set slack [dict get $record slack]
  if {$wns eq "" || $slack < $wns} {
    set wns $slack
  }
  if {$slack < 0} {
    set tns [expr {$tns + $slack}]
    incr failing
  }
}
if {$wns eq ""} {
  fail "no timed setup endpoint in $design"
}
proc timer_figure {pattern args} {
  with_output_to_variable text $args
  if {![regexp $pattern $text -> value]} {
    fail "cannot read '$args': $text"
  }
  return $value
}
set timer_wns [timer_figure {worst slack max (-?[0-9.]+)} report_worst_slack -max -digits 4]
set timer_tns [timer_figure {tns max (-?[0-9.]+)} report_tns -max -digits 4]
if {abs($timer_wns - $wns) > 0.1} {
  fail "WNS of the table [format %.3f $wns] ps, the timer's $timer_wns ps"
}
if {abs($tns - $timer_tns) > 1.0} {
  fail "TNS of the table [format %.3f $tns] ps, the timer's $timer_tns ps"
}

# hold
set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  if {$slack < 0} {
    dict set hold_ends [get_full_name [get_property $path endpoint]] 1
  }
}
set timer_hold [timer_figure {worst slack min (-?[0-9.]+)} report_worst_slack -min -digits 4]

# clock arrivals of each class's worst path, from the timer's full report of it
# The path objects do not give the launch register's clock arrival or the CRPR, so these are read
# from the report, whose slack and data path from a launch register must equal the path objects'
# figures. A bound that ignores clock latency leaves the latency out of the report's arrivals, and
# one timer leaves it in the path objects' all the same, so the arrivals themselves may differ. From
# an input port the data path is the report's, which gives the port after its driving cell in both
# timers.
proc row_instance {pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    return ""
  }
  return [string range $pin 0 [expr {$slash - 1}]]
}

proc clock_figures {end_name} {
  global ends clock_tree
  set record [dict get $ends $end_name]
  dict with record {}
  if {$start_instance eq ""} {
    set from [list -from [get_ports $start]]
  } else {
    set from [list -through [get_pins $start]]
  }
  if {$end_instance eq ""} {
    set to [get_ports $end]
  } else {
    set to [get_pins $end]
  }
  with_output_to_variable text [list report_checks -path_delay max {*}$from -to $to -format full_clock_expanded \
    -digits 3]

  # the block of the report with the least slack
  set best ""
  foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    if {[regexp {(-?[0-9.]+)\s+slack \((?:VIOLATED|MET)\)} $block -> block_slack]} {
      if {$best eq "" || $block_slack < [lindex $best 0]} {
        set best [list $block_slack $block]
      }
    }
  }
  if {$best eq ""} {
    fail "no slack in the timer's report of $start -> $end"
  }
  lassign $best report_slack block
  if {abs($report_slack - $slack) > 0.01} {
    fail "the timer's report of $start -> $end gives slack $report_slack, the path object $slack"
  }

  set side launch
  set launch_edge ""
  set capture_edge ""
  set launch_clock ""
  set capture_clock ""
  set capture_pin ""
  set crpr 0.0
  set report_arrival ""
  set report_start ""
  set previous ""
  foreach line [split $block \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value]} {
      if {$side eq "launch"} {
        set report_arrival $value
      }
      set side capture
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $line -> time]} {
      set ${side}_edge $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set crpr $value
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(} $line -> time pin]} {
      if {$side eq "launch"} {
        if {$pin eq $start && $report_start eq ""} {
          set report_start $time
          if {$previous ne "" && [row_instance [lindex $previous 1]] eq $start_instance} {
            set launch_clock [lindex $previous 0]
          }
        }
      } elseif {$capture_edge ne ""} {
        set capture_pin $pin
        set capture_clock $time
      }
      set previous [list $time $pin]
    }
  }
  if {$report_arrival eq "" || $report_start eq ""} {
    fail "no start or data arrival in the timer's report of $start -> $end"
  }
  set path_delay [expr {[dict get $record arrival] - [dict get $record first_arrival]}]
  if {$start_instance ne "" && abs($report_arrival - $report_start - $path_delay) > 0.01} {
    fail "the timer's report of $start -> $end gives $report_start to $report_arrival, the path object $path_delay"
  }

  # data path delay from the launch register's clock pin, or from the input port
  set result {}
  if {$start_instance ne ""} {
    if {$launch_clock eq ""} {
      fail "no clock pin of $start_instance before $start in the timer's report"
    }
    dict set result data [expr {$report_arrival - $launch_clock}]
  } else {
    dict set result data [expr {$report_arrival - $report_start}]
  }

  # skew where both ends are clocked cells and the check takes the clock paths
  # Ideal clocks have none, and their report gives the capture pin after the uncertainty.
  dict set result skew ""
  set clocked [expr {$start_instance ne "" && $end_instance ne "" && $launch_edge ne "" && $capture_edge ne ""}]
  if {$clocked && !$clock_tree} {
    dict set result launch 0.0
    dict set result capture 0.0
    dict set result crpr 0.0
    dict set result skew 0.0
  } elseif {$clocked} {
    if {[row_instance $capture_pin] ne $end_instance} {
      fail "the capture clock path of $end ends at $capture_pin in the timer's report"
    }
    dict set result launch [expr {$launch_clock - $launch_edge}]
    dict set result capture [expr {$capture_clock - $capture_edge}]
    dict set result crpr $crpr
    dict set result skew [expr {$capture_clock - $capture_edge - ($launch_clock - $launch_edge) + $crpr}]
  }
  return $result
}

foreach class $classes {
  if {[info exists worst($class)]} {
    dict set ends $worst($class) figures [clock_figures $worst($class)]
  }
}

# failing endpoints by port (a bus as one) and by unit
set group_titles {
  input "Input ports with the most failing endpoints"
  output "Output ports with the most failing endpoints"
  within "Units with the most failing endpoints, register to register within a unit"
  across "Unit pairs with the most failing endpoints, register to register across units"
}
set group_headers {input "input port" output "output port" within unit across "launch and capture unit"}
foreach class [dict keys $group_titles] {
  set groups($class) {}
}
foreach {end_name record} $ends {
  set class [dict get $record class]
  if {![info exists groups($class)] || [dict get $record slack] >= 0} continue
  switch $class {
    input { set group [regsub {\[\d+\]$} [dict get $record start] {}] }
    output { set group [regsub {\[\d+\]$} $end_name {}] }
    within { set group [unit_of [dict get $record end_instance]] }
    across {
      set group "[unit_of [dict get $record start_instance]] -> [unit_of [dict get $record end_instance]]"
    }
  }
  set slack [dict get $record slack]
  if {[dict exists $groups($class) $group]} {
    lassign [dict get $groups($class) $group] group_count group_worst
    dict set groups($class) $group [list [incr group_count] [expr {min($group_worst, $slack)}]]
  } else {
    dict set groups($class) $group [list 1 $slack]
  }
}
foreach class [dict keys $group_titles] {
  set ranked {}
  dict for {group figures} $groups($class) {
    lappend ranked [list $group {*}$figures]
  }
  set top($class) [lrange [lsort -integer -decreasing -index 1 [lsort -real -index 2 $ranked]] 0 4]
}

# rows
proc ps {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

proc ns {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

proc percent {part whole} {
  if {$whole == 0} {
    return -
  }
  return [format %.0f [expr {100.0 * $part / $whole}]]
}

set class_rows {}
set path_rows {}
set number 0
foreach class $classes {
  incr number
  set label "$number. [dict get $class_names $class]"
  if {![info exists worst($class)]} {
    lappend class_rows [list $label 0 - -]
    continue
  }
  set record [dict get $ends $worst($class)]
  set slack [dict get $record slack]
  lappend class_rows [list $label $count($class) [ps $slack] [ns $total($class)]]
  set figures [dict get $record figures]
  set skew [dict get $figures skew]
  set skew_share -
  set launch -
  set capture -
  if {$skew ne ""} {
    if {$slack < 0} {
      set skew_share [percent [expr {-$skew}] [expr {-$slack}]]
    }
    set launch [ps [dict get $figures launch]]
    set capture [ps [dict get $figures capture]]
  }
  lappend path_rows [list $number [ps $slack] [dict get $record depth] [dict get $record buffers] \
    [dict get $record inverters] [ps [dict get $figures data]] \
    [percent [dict get $record wire] [dict get $figures data]] \
    [ps $skew] $skew_share $launch $capture [dict get $record start] [dict get $record end]]
}
set total_row [list total $failing [ps $wns] [ns $tns]]

set period_text {}
foreach clock [all_clocks] {
  lappend period_text "[get_name $clock] [format %.0f [get_property $clock period]] ps"
}
if {$netlist ne ""} {
  set source_text "the netlist $netlist with ideal clocks and no wires"
  set source_rst [list "the netlist ``$netlist`` with ideal clocks and no wires"]
} else {
  set source_text "the layout $design with propagated clocks and the parasitics $spef"
  set source_rst [list "the layout ``$design``" "with propagated clocks and the parasitics ``$spef``"]
}
set liberty_text "the kit's Liberty"
if {$signoff_run ne ""} {
  set liberty_text "the kit's Liberty with $replaced sequential files from $signoff_run/liberty"
}
set timer_text "report_worst_slack -max [format %.1f $timer_wns] ps, report_tns [ns $timer_tns] ns"
set hold_text "hold: worst slack [format %.1f $timer_hold] ps, [dict size $hold_ends] failing endpoints"

# log
set class_format "%-42s %9s %10s %10s"
set path_format "%-4s %8s %5s %4s %4s %9s %6s %8s %6s %8s %8s"
set unit_format "  %-44s %6s %10s"
set lines {}
lappend lines "Setup endpoints of spdm_top by class, $corner, $mode"
lappend lines "  timed        $source_text"
lappend lines "  constraints  $sdc_file ([join $period_text {, }])"
lappend lines "  views        $liberty_text"
lappend lines ""
lappend lines [format $class_format class failing "worst ps" "TNS ns"]
foreach row [concat $class_rows [list $total_row]] {
  lappend lines [format $class_format {*}$row]
}
lappend lines "  the timer: $timer_text"
lappend lines ""
lappend lines [format $path_format class slack cells buf inv "data ps" wire% "skew ps" miss% launch capture]
foreach row $path_rows {
  lappend lines [format $path_format {*}[lrange $row 0 10]]
  lappend lines "       [lindex $row 11] -> [lindex $row 12]"
}
foreach class [dict keys $group_titles] {
  lappend lines ""
  lappend lines [format $unit_format [dict get $group_headers $class] failing "worst ps"]
  foreach row $top($class) {
    lappend lines [format $unit_format [lindex $row 0] [lindex $row 1] [ps [lindex $row 2]]]
  }
}
lappend lines ""
lappend lines $hold_text
# One line a call: long strings have come out garbled through the session's output channel.
foreach line $lines {
  puts $line
}

# reStructuredText for a run record
proc list_table {title widths header rows} {
  set text [list ".. list-table:: $title" "   :header-rows: 1" "   :widths: $widths" ""]
  foreach row [linsert $rows 0 $header] {
    set mark "*"
    foreach cell $row {
      lappend text "   $mark - $cell"
      set mark " "
    }
  }
  lappend text ""
  return $text
}

proc literal {name} {
  return "``$name``"
}

set rst {}
lappend rst ".. Written by scripts/path_table.tcl (make path-table)."
lappend rst ""
lappend rst "Setup endpoints of ``spdm_top`` at $corner in the $mode mode, timed on"
lappend rst {*}$source_rst
lappend rst "with the SDC [literal $sdc_file] ([join $period_text {, }]) and $liberty_text."
lappend rst ""
lappend rst "Every timed endpoint goes into the class of the first rule that its worst path matches, and it"
lappend rst "fails where that path has negative slack:"
lappend rst ""
set number 0
foreach class $classes {
  incr number
  lappend rst "$number. [dict get $class_names $class]: [dict get $class_rules $class]"
}
lappend rst ""
lappend rst "A unit is ``u_pmul``, ``u_ctrl`` or ``u_transcript`` with its second level (``u_pmul.u_mul``),"
lappend rst "and the first level of the instance path elsewhere."
lappend rst ""
lappend rst {*}[list_table "Setup endpoints by class" "40 15 15 15" \
  {class "failing endpoints" "worst slack (ps)" "TNS (ns)"} [concat $class_rows [list $total_row]]]
lappend rst "The worst slack is that of every endpoint in the class, failing or not, and the totals equal"
lappend rst "the timer's own ($timer_text)."
lappend rst "The SRAM classes are estimates, because the macros have typical timing views only, which"
lappend rst "the SDC scales to the corner by a derate."
lappend rst ""
set rows {}
foreach row $path_rows {
  lappend rows [list {*}[lrange $row 0 10] [literal [lindex $row 11]] [literal [lindex $row 12]]]
}
lappend rst {*}[list_table "Worst path of each class" "4 6 5 4 4 6 5 6 5 6 6 22 21" \
  {class "slack (ps)" cells buffers inverters "data path (ps)" "wire (%)" "skew (ps)" "skew share (%)" \
   "launch clock (ps)" "capture clock (ps)" start end} $rows]
lappend rst "The cells are those on the data path between the launch and the capture pin, neither counted."
lappend rst "The data path runs from the launch register's clock pin (or from the input port) to the"
lappend rst "endpoint, and its wire share is the part of that delay spent between one cell's output and"
lappend rst "the next cell's input. The skew is the capture clock arrival minus the launch clock arrival,"
lappend rst "both as the check times them, plus the pessimism credit (CRPR) of their common path. Its"
lappend rst "share is the part of the miss that the skew makes up, minus the skew over minus the slack,"
lappend rst "so that a negative skew of 20 ps on a path that misses by 40 ps is 50%, and a share over"
lappend rst "100% means that the path would pass with equal clock arrivals. Ports have no skew, and a path"
lappend rst "that meets has no share."
lappend rst ""
foreach class [dict keys $group_titles] {
  set rows {}
  foreach row $top($class) {
    lappend rows [list [literal [lindex $row 0]] [lindex $row 1] [ps [lindex $row 2]]]
  }
  if {![llength $rows]} {
    lappend rows {none - -}
  }
  lappend rst {*}[list_table [dict get $group_titles $class] "50 15 15" \
    [list [dict get $group_headers $class] "failing endpoints" "worst slack (ps)"] $rows]
}
lappend rst "Hold at the same corner and mode: worst slack [format %.1f $timer_hold] ps,"
lappend rst "[dict size $hold_ends] failing endpoints."

file mkdir [file dirname $out]
set stream [open $out w]
puts $stream [join $rst \n]
close $stream
puts "path table written to $out"
