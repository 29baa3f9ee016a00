# ECO: detailed routing of the nets whose pins changed

set stage eco_route

source flow/eco_common.tcl
read_db $result_dir/1_netlist.odb
set ::clock_tree_built 1
source $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/2_route.spef
foreach corner $corners {
  read_spef -corner $corner $result_dir/2_route.spef
}
set report_name eco_route
source flow/timing_report.tcl

write_db $result_dir/2_route.odb

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
