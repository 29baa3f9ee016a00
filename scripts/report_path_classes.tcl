# Worst path of each class on the final layout with sign-off's parasitics, one corner and mode a session

source flow/config.tcl
source scripts/timing_views.tcl

# corner, mode and sign-off run; LAYOUT_DEF and CONSTRAINTS (a folder) name another layout and its SDC
foreach name {CORNER MODE SIGNOFF_RUN} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set run $::env(SIGNOFF_RUN)
set roles {SS slow TT typical FF fast}
set constraints constraints
if {[info exists ::env(CONSTRAINTS)]} {
  set constraints $::env(CONSTRAINTS)
}
set sdc_files [list func $constraints/spdm_top.sdc shift $constraints/spdm_top_shift.sdc]
if {![dict exists $roles $corner] || ![dict exists $sdc_files $mode]} {
  puts "FAIL no corner $corner or mode $mode"
  exit 1
}
set layout_def $result_dir/final.def
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout_def $::env(LAYOUT_DEF)
}
set spef $run/parasitics/$corner.spef
foreach file [list $layout_def $spef] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

# views and constraints of the corner
read_corner_views $corner $run
read_def $layout_def
constrain_as_signoff $corner $mode [dict get $sdc_files $mode] [list read_spef $spef] 1

proc pin_name {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return -
  }
  return [get_full_name $pin]
}

# The worst path of a class, as {slack start end}, or {} where the class has none.
proc worst {side args} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]]]
    }
  }
  return $found
}

proc show {label side args} {
  if {[catch {worst $side {*}$args} found]} {
    puts "error $label: $found"
    return
  }
  if {![llength $found]} {
    puts [format "%-30s %-5s %9s" $label $side "no path"]
    return
  }
  lassign $found slack start end
  puts [format "%-30s %-5s %9.1f  %s -> %s" $label $side $slack $start $end]
}

proc registers {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

# classes
set multiplier [registers u_pmul.u_mul.*]
set stages {}
set quotient {}
foreach cell $multiplier {
  switch [multiplier_register [get_full_name $cell]] {
    stage { lappend stages $cell }
    quotient { lappend quotient $cell }
  }
}
set macros {}
foreach cell [get_cells *.u_macro] {
  if {[get_property $cell ref_name] in $macro_names} {
    lappend macros $cell
  }
}
proc macro_pins {patterns} {
  global macros
  set pins {}
  foreach cell $macros {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet [get_full_name $cell]/$pattern]
    }
  }
  return $pins
}

# Scan links, by whether the two flops share a clock leaf (the net on their CLK pins). A link runs from
# one flop's QN to the next flop's SI, through the buffers that hold repair may have put in it.
proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}
set links_within {}
set links_across {}
set functional_ends {}
set register_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_scan_flop $inst]} continue
  lappend register_clocks [get_pins [$inst getName]/CLK]
  lappend functional_ends [get_pins [$inst getName]/D]
  set net [[$inst findITerm SI] getNet]
  set launch ""
  for {set step 0} {$net ne "NULL" && $launch eq "" && $step < 16} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[is_scan_flop $driver]} {
      set launch $driver
    } elseif {[$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$launch eq ""} continue
  set capture_pin [get_pins [$inst getName]/SI]
  if {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    lappend links_within $capture_pin
  } else {
    lappend links_across $capture_pin
  }
}

set classes [list \
  "register to register" [list -from $register_clocks -to $functional_ends] \
  "scan links within a leaf" [list -to $links_within] \
  "scan links across leaves" [list -to $links_across] \
  "scan inputs" [list -from [get_ports scan_in*]] \
  "scan outputs" [list -to [get_ports scan_out*]] \
  "multiplier stages" [list -from $multiplier -to $stages] \
  "quotient stages" [list -to $quotient] \
  "SRAM read" [list -through [macro_pins {rd_out* rdata_out*}]] \
  "SRAM address" [list -to [macro_pins {addr_in* raddr_in* waddr_in*}]] \
  "SRAM write data and mask" [list -to [macro_pins {wd_in* wdata_in* wmask_in*}]] \
  "SRAM enables" [list -to [macro_pins {ce_in we_in ren_in wen_in}]] \
  "DOE inputs" [list -from $doe_inputs] \
  "DOE outputs" [list -to $doe_outputs] \
  "SHA, key, DRBG inputs" [list -from $link_inputs] \
  "SHA, key, DRBG outputs" [list -to $link_outputs] \
  "ring inputs" [list -from $ring_inputs] \
  "ring outputs" [list -to $ring_outputs] \
  "crossing clk to ring_clk" [list -from [get_clocks clk] -to [get_clocks ring_clk]] \
  "crossing ring_clk to clk" [list -from [get_clocks ring_clk] -to [get_clocks clk]] \
  "reset rst_n" [list -from [get_ports rst_n]] \
  "reset ring_rst_n" [list -from [get_ports ring_rst_n]]]

puts "paths of $mode at $corner: $layout_def, $constraints, parasitics $spef"
puts "scan links: [llength $links_within] within a leaf, [llength $links_across] across leaves"
puts [format "%-30s %-5s %9s  %s" class check "slack ps" "start -> end"]
set overall(max) [worst max]
set overall(min) [worst min]
puts [format "%-30s %-5s %9.1f  %s -> %s" "all paths" max {*}$overall(max)]
puts [format "%-30s %-5s %9.1f  %s -> %s" "all paths" min {*}$overall(min)]
foreach {label options} $classes {
  show $label max {*}$options
  show $label min {*}$options
}

# hold, the ten worst endpoints
puts ""
puts "worst hold paths"
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1] {
  lappend ends [list [get_property $path slack] [pin_name [get_property $path startpoint]] \
    [pin_name [get_property $path endpoint]]]
}
foreach end [lrange [lsort -real -index 0 $ends] 0 9] {
  puts [format "%9.1f  %s -> %s" {*}$end]
}

# the same worst slacks in sign-off's reports of this corner and mode
puts ""
foreach {side report} {max setup.rpt min hold.rpt} {
  set file $run/timing/$mode/$corner/$report
  if {![file readable $file]} {
    puts "sign-off $report: not found in $run"
    continue
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
  if {![llength $slacks]} {
    puts "sign-off $report: no slack found"
    continue
  }
  set least [tcl::mathfunc::min {*}[lmap {line value} $slacks { set value }]]
  set least [expr {$least * 1000.0}]
  set here [lindex $overall($side) 0]
  set difference [expr {$here - $least}]
  set verdict [expr {abs($difference) > 0.1 ? "differs" : "equal within 0.1 ps"}]
  puts [format "sign-off %-9s %9.1f ps, here %9.1f ps, difference %.2f ps, %s" $report $least $here $difference $verdict]
}
