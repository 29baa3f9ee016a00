# Global placement, timing driven

set stage global_place

source flow/config.tcl
source flow/kit.tcl
read_db $result_dir/3_spares.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The placer's own repair passes buffer for slew on the spread-out early placement, and those
# buffers stay. Slew, load and fanout are repaired once after the clock tree instead, on the legal
# placement, which needs about 1,400 fewer cells.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $result_dir/4_global_place.odb

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
