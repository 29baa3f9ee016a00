# Clock tree, then slew, setup and hold repair at SS and FF

set stage cts

source flow/config.tcl
set corners {slow fast}
source flow/kit.tcl
read_db $result_dir/6_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The trunks route on M4 to M7, so clock wires are estimated as M5, whose resistance is about a
# third of the platform's average for clock wires.
set_wire_rc -clock -layer $clock_estimate_layer

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size

# port delays against the registers' mean arrival, now that the tree exists
set ::clock_tree_built 1
source $sdc_file
estimate_parasitics -placement

# scan chains by clock leaf
source flow/scan_restitch.tcl
estimate_parasitics -placement

set report_name cts_before_repair
source flow/timing_report.tcl

repair_slews $slew_margin

# The multiplier's stage registers are timed with a setup uncertainty of their own while setup is
# repaired, so that every stage keeps the slack that the stage spread asks for. The registers that
# port budgets count from keep the clock's.
set reference_pins {}
foreach edge [list $core_edge $ring_edge] {
  set at [lsearch -exact $edge -reference_pin]
  if {$at >= 0} {
    lappend reference_pins [get_full_name [lindex $edge $at+1]]
  }
}
set stage_clock_pins {}
foreach cell [get_cells -quiet u_pmul.u_mul.*] {
  if {![regexp {\.(st[1-6]|stq[12])_[^.]*$} [get_full_name $cell]]} continue
  foreach pin [get_pins -quiet -of_objects $cell -filter "name == CLK"] {
    if {[get_full_name $pin] ni $reference_pins} {
      lappend stage_clock_pins $pin
    }
  }
}
set_clock_uncertainty -setup $multiplier_stage_uncertainty $stage_clock_pins
repair_timing -setup -setup_margin $setup_margin
unset_clock_uncertainty -setup $stage_clock_pins

repair_hold $hold_margin $slew_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_name cts
source flow/timing_report.tcl
report_cts -out_file $report_dir/cts_tree.rpt

write_db $result_dir/7_cts.odb

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
