# Slack by corner, clock skew and electrical checks, for the stage named in $stage

set reports build/drb_chip/$stage

# The forwarded ports are reported by port_report.tcl, one corner to a session, because
# with two corners loaded their generated clocks' latency mixes the corners
set_false_path -to [get_ports $forwarded_ports]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s %s: setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns TNS %.1f ns" $stage $corner \
    [expr {1e9 * min(0.0, [sta::worst_slack_scene $scene max])}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * min(0.0, [sta::worst_slack_scene $scene min])}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

report_checks -path_delay max -scenes slow -group_path_count 40 -sort_by_slack -format end \
  > ${reports}_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > ${reports}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 40 -sort_by_slack -format end \
  > ${reports}_hold_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 3 \
  > ${reports}_hold.rpt
report_clock_skew -setup -digits 3 > ${reports}_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_electrical.rpt

unset_path_exceptions -to [get_ports $forwarded_ports]
