# Detailed routing on the global routes' guides

set stage detail_route

source flow/config.tcl
set corners {slow fast}
source flow/kit.tcl
read_db $result_dir/8_global_route.odb
set ::clock_tree_built 1
source $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $report_dir
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/detail_route_drc.rpt -droute_end_iter 64 -verbose 1

# timing on the extracted wires: the kit has one set of extraction rules, which serves both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/9_detail_route.spef
foreach corner $corners {
  read_spef -corner $corner $result_dir/9_detail_route.spef
}
set report_name detail_route
source flow/timing_report.tcl

write_db $result_dir/9_detail_route.odb

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
