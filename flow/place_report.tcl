# Slow-corner timing at placement, with the SDC's 5% derates and 0.22 ns setup uncertainty.
# Port paths still see ideal clocks here, so output pads count their own 4 ns against
# forwarded clocks that don't, until the tree is built.

estimate_parasitics -placement
report_utilization_figures placed
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

set reports build/drb_chip/3_place
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end > ${reports}_setup_ends.rpt
report_checks -path_delay max -path_group clk_core -group_path_count 20 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > ${reports}_setup_core.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
  -digits 3 > ${reports}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > ${reports}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_electrical.rpt

# Worst core-clock paths with their logic depth
set file [open ${reports}_worst_core.rpt w]
puts $file [format "%-8s %-6s %-60s %s" slack levels startpoint endpoint]
foreach path [find_timing_paths -path_delay max -path_group clk_core -group_path_count 30 \
    -endpoint_path_count 1 -sort_by_slack] {
  # Cell outputs along the path, less the launching register's own
  set levels -1
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} { incr levels }
  }
  puts $file [format "%-8.3f %-6d %-60s %s" [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file
