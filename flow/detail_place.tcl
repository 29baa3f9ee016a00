# Detailed placement and placed timing

set stage detail_place

source flow/config.tcl
source flow/kit.tcl
read_db $result_dir/5_scan_stitch.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sign-off asks for a buffer between every switching port and the logic, placed at the pin.
buffer_ports

detailed_placement
check_placement -verbose

estimate_parasitics -placement
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
foreach group {clk ring_clk} {
  report_checks -path_delay max -path_group $group -group_path_count 20 -digits 1 > $report_dir/place_setup_$group.rpt
  report_checks -path_delay max -path_group $group -group_path_count 100000 -slack_max 0 -format end -digits 1 \
    > $report_dir/place_failing_$group.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $result_dir/6_place.odb
write_def $result_dir/6_place.def
write_verilog $result_dir/6_place.v

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
