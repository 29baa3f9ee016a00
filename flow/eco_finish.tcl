# ECO: fill, and the final database, DEF, netlist and parasitics

set stage eco_finish

source flow/eco_common.tcl
read_db $result_dir/3_repair.odb
set ::clock_tree_built 1
source $sdc_file
source $platform_dir/setRC.tcl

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

write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $physical_cells $result_dir/final.v

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
