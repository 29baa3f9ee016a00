# The final database, DEF, netlist and parasitics of release 4.1's metal change

set stage metal_finish

source flow/config.tcl
set result_dir build/eco/flow
set report_dir build/eco/flow/reports
set corners {slow fast}
source flow/kit.tcl
read_db $result_dir/1_metal_eco.odb
set ::clock_tree_built 1
source $sdc_file
source $platform_dir/setRC.tcl
check_placement -verbose

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $result_dir/final.spef
}
set report_name final
source flow/timing_report.tcl
report_design_area

# the worst setup at SS and hold at FF through each spare that the change uses, in the SDC's ps
set change_file eco/metal_change.csv
if {[info exists ::env(METAL_CHANGE)]} {
  set change_file $::env(METAL_CHANGE)
}
set spares {}
set source [open $change_file]
while {[gets $source line] >= 0} {
  set name [lindex [split $line ,] 0]
  if {[string match spare_* $name] && $name ni $spares} {
    lappend spares $name
  }
}
close $source
set record [open $report_dir/final_spare_paths.rpt w]
foreach name $spares {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set setup [find_timing_paths -through $output -path_delay max -corner slow]
  set hold [find_timing_paths -through $output -path_delay min -corner fast]
  if {$setup eq "" || $hold eq ""} {
    error "metal_finish: no timed path through $name"
  }
  puts $record [format "%-28s setup at SS %7.1f ps to %s, hold at FF %7.1f ps to %s" $name \
    [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
    [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
}
close $record

# Repair can't mend a slew or load that the change breaks, since it adds no cell, so any violation
# stops the stage.
set electrical [open $report_dir/final_electrical.rpt]
set violations [regexp -all {VIOLATED} [read $electrical]]
close $electrical
if {$violations} {
  error "metal_finish: $violations slew, capacitance or fanout violations (build/eco/flow/reports/final_electrical.rpt)"
}

write_db $result_dir/11_final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $physical_cells $result_dir/final.v

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
