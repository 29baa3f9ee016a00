# Timing reports of a stage, one set a corner: report_name names the files

file mkdir $report_dir

foreach corner $corners {
  set prefix $report_dir/${report_name}_$corner
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 -fields {slew capacitance fanout} \
    > ${prefix}_setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > ${prefix}_hold.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 100000 -slack_max 0 -format end -digits 1 \
    > ${prefix}_setup_failing.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 100000 -slack_max 0 -format end -digits 1 \
    > ${prefix}_hold_failing.rpt
  report_clock_skew -scenes $corner -digits 1 > ${prefix}_skew.rpt
  report_clock_latency -scenes $corner -digits 1 > ${prefix}_latency.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/${report_name}_electrical.rpt

# clock arrival at the macros' clock pins against the registers' mean, slow corner
set arrivals [open $report_dir/${report_name}_macro_clocks.txt w]
set corner [lindex $corners 0]
set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    set register_sum [expr {$register_sum + ($early + $late) / 2}]
    incr register_count
  }
}
if {$register_count} {
  set register_mean [expr {$register_sum / $register_count}]
  puts $arrivals [format "registers on clk: %d, mean arrival %.1f ps at %s" $register_count $register_mean $corner]
  foreach pin [get_pins -hierarchical {*.u_macro/clk *.u_macro/wclk *.u_macro/rclk}] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts $arrivals [format "%-40s %8.1f ps, %+.1f ps from the mean" [get_full_name $pin] [expr {($early + $late) / 2}] \
        [expr {($early + $late) / 2 - $register_mean}]]
    }
  }
}
close $arrivals

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
