# Fill, and the final database, DEF, netlist and parasitics

set stage finish

source flow/config.tcl
set corners {slow fast}
source flow/kit.tcl
read_db $result_dir/10_eco.odb
set ::clock_tree_built 1
source $sdc_file
source $platform_dir/setRC.tcl

# Every gap in the rows gets a filler of its row's flavour, so that wells and implants run through.
# The taps stay.
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $result_dir/final.spef
}
set report_name final
source flow/timing_report.tcl
report_design_area

# placed cells, the spares counted apart
set logic_count 0
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical_cells} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
  } else {
    incr logic_count
  }
}
set cell_line [format "placed cells: %d, of which %d spares (%.2f%%), fill, taps and macros apart" \
  [expr {$logic_count + $spare_count}] $spare_count [expr {100.0 * $spare_count / ($logic_count + $spare_count)}]]
puts $cell_line
set record [open $report_dir/final_cells.txt w]
puts $record $cell_line
close $record

write_db $result_dir/11_final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $physical_cells $result_dir/final.v

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
