# Starting utilization over the L: the synthesized netlist's cells and the macros, as the floorplan
# recorded them, against the core of the layout's outline

source scripts/load_layout.tcl

set record [open $report_dir/floorplan.txt]
set sizing [dict create {*}[read $record]]
close $record
if {abs([dict get $sizing l_area_um2] - $l_area) > 1.0} {
  fail "utilization: the floorplan's record is of another outline"
}
set start [expr {([dict get $sizing cell_area_um2] + [dict get $sizing macro_area_um2]) / $l_area}]
if {abs($start - 0.54) > 0.01} {
  fail [format "utilization: %.1f%% over the L at the start, the target is 54%%" [expr {100 * $start}]]
} else {
  pass [format "utilization: %.1f%% over the L at the start" [expr {100 * $start}]]
}

finish "starting utilization check"
