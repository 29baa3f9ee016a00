# ECO on the routed database: the last setup, hold and limit violations on extracted wires

set stage eco

source flow/config.tcl
set corners {slow fast}
source flow/kit.tcl
read_db $result_dir/9_detail_route.odb
set ::clock_tree_built 1
source $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $result_dir/9_detail_route.spef
}

set report_name eco_before
source flow/timing_report.tcl

# Repairs size and add cells within the routed design. The nets that they touch get new global
# routes, and detailed routing then mends only those.
file delete $report_dir/congestion_eco.rpt
global_route -start_incremental
repair_slews $eco_slew_margin

# Setup repair may also take SLVT cells here, for the few paths that LVT cells no longer close on
# routed wires. Earlier stages keep to LVT, since with SLVT the repair after the tree swapped 8,400
# cells and added 4,700 buffers toward its margin.
unset_dont_use $layout_dont_use
set_dont_use [lsearch -all -inline -not -exact $layout_dont_use *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $setup_margin
set_dont_use $layout_dont_use

repair_hold $eco_hold_margin $eco_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_placement -verbose

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/10_eco.spef
foreach corner $corners {
  read_spef -corner $corner $result_dir/10_eco.spef
}
set report_name eco
source flow/timing_report.tcl

write_db $result_dir/10_eco.odb

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
