# ECO: slew, setup and hold repair on extracted wires, with the released cells kept as they are

set stage eco_repair

source flow/eco_common.tcl
read_db $result_dir/2_route.odb
set ::clock_tree_built 1
source $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $result_dir/2_route.spef
}

# Repairs may add buffers anywhere but size only the new cells. Released cells are held through
# the repairs too, since these legalize the buffers that they insert.
set released [released_cells]
set origins [cell_origins $released]
foreach inst $released {
  $inst setDoNotTouch 1
}
set held [hold_cells $released]

file delete $report_dir/congestion_eco_repair.rpt
global_route -start_incremental
repair_slews $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_repair.rpt
restore_held $held
foreach inst $released {
  $inst setDoNotTouch 0
}
check_unmoved $origins
puts "eco_repair: [name_new_cells $released] cells added by the repairs"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/eco_repair_drc.rpt -droute_end_iter 64 -verbose 1
check_placement -verbose

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/3_repair.spef
foreach corner $corners {
  read_spef -corner $corner $result_dir/3_repair.spef
}
set report_name eco_repair
source flow/timing_report.tcl
report_eco_cells $report_dir/eco_repair_cells.txt

write_db $result_dir/3_repair.odb

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
