# Registers' clock-pin power on sign-off's workload, for the cell account: openroad power_split.tcl
# SIGNOFF_DIR is sign-off's folder of a run that measured power; its layout, typical parasitics,
# port constraints and activity are read again. The registers' power is taken twice: as sign-off
# has it, and with every data pin and output of a register held still, which leaves the part that
# the clock pin draws. Writes SPLIT_FILE with one line for each.

set signoff_dir [file normalize $::env(SIGNOFF_DIR)]
set split_file [file normalize $::env(SPLIT_FILE)]
set script [open $signoff_dir/power/power.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> lib_list]} {
  error "power_split: no library list in $signoff_dir/power/power.tcl"
}

namespace eval ::so {}
suppress_message STA 1212
foreach lib [string map {\" {}} $lib_list] {
  read_liberty $lib
}
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/TT.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $signoff_dir/power
source ports.sdc
source $signoff_dir/activity/activity.tcl

proc register_power {registers} {
  set total 0.0
  foreach inst $registers {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage all
    set total [expr {$total + $all}]
  }
  return $total
}

set registers {}
set still_pins {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {![string match SDF* $cell] && ![string match DFF* $cell]} continue
  lappend registers $inst
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend still_pins $pin
    }
  }
}
if {[llength $registers] == 0} {
  error "power_split: no registers in the layout"
}

set whole [register_power $registers]
foreach pin $still_pins {
  sta::set_power_pin_activity $pin 0 0
}
set clock_part [register_power $registers]

set out [open $split_file w]
puts $out [format "registers %d" [llength $registers]]
puts $out [format "register_power_mw %.4f" [expr {$whole * 1e3}]]
puts $out [format "register_clock_pin_power_mw %.4f" [expr {$clock_part * 1e3}]]
close $out
