# Global routing, with setup and hold repair on the routes at SS and FF

set stage global_route

source flow/config.tcl
set corners {slow fast}
source flow/kit.tcl
read_db $result_dir/7_cts.odb
set ::clock_tree_built 1
source $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The lower layers hold the cells' pin access and every via stack. M5 to M7 carry long straight
# wires, and above the macros, where M6 is the only horizontal layer, nothing else, so they keep
# back less.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes a congestion report only where it finds some, so old ones go first.
file mkdir $report_dir
file delete $report_dir/congestion.rpt $report_dir/congestion_after_repair.rpt
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations $congestion_iterations \
  -verbose
estimate_parasitics -global_routing

set report_name global_route_before_repair
source flow/timing_report.tcl

repair_slews $slew_margin

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $slew_margin

# repaired cells are legalized and their nets routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_after_repair.rpt \
  -congestion_iterations $congestion_iterations
check_placement -verbose
estimate_parasitics -global_routing

set report_name global_route
source flow/timing_report.tcl

# No antenna repair: the kit's technology LEF has no antenna rules and the library no diode.

write_db $result_dir/8_global_route.odb

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
