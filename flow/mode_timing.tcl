# Slack of a routed database in one mode and one corner, on the parasitics that
# extract.tcl wrote for it. Called with DRB_STAGE, DRB_MODE (func, mbist or shift) and
# DRB_CORNER (slow or fast). One corner a session, because with two loaded a generated
# clock's latency mixes them.

source flow/settings.tcl

set stage $::env(DRB_STAGE)
set mode $::env(DRB_MODE)
set corner $::env(DRB_CORNER)
read_db build/drb_chip/$stage.odb
foreach lib [set ${corner}_libs] { read_liberty $lib }
source flow/setup.tcl

set drb_mode $mode
set ::clock_tree_built 1
read_sdc constraints/drb_chip.sdc
set_propagated_clock [all_clocks]
read_spef build/drb_chip/${stage}_$corner.spef

# The forwarded ports are judged against their clocks by port_report.tcl
if {$mode ne "shift"} {
  set_false_path -to [get_ports $forwarded_ports]
}

# Slack
set reports build/drb_chip/${stage}_${mode}_${corner}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 3 \
  > ${reports}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 3 \
  > ${reports}_hold.rpt
report_checks -path_delay max -group_path_count 1000 -slack_max 0 -sort_by_slack -format end \
  > ${reports}_setup_ends.rpt
report_checks -path_delay min -group_path_count 1000 -slack_max 0 -sort_by_slack -format end \
  > ${reports}_hold_ends.rpt

# Electrical
# The output pads' own pins drive the board load, which sign-off holds to their tables'
# range instead of Liberty's limits, so they are counted apart.
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_electrical.rpt
set core_misses 0
set pad_misses 0
set file [open ${reports}_electrical.rpt]
foreach line [split [read $file] \n] {
  if {![string match *VIOLATED* $line]} { continue }
  if {[string match {u_pad_*/pad *} $line]} { incr pad_misses } else { incr core_misses }
}
close $file

set scene [sta::find_scene default]
puts [format "%s %s %s: setup WNS %.3f ns TNS %.3f ns at %d endpoints, hold WNS %.3f ns TNS %.3f ns at %d endpoints, %d electrical misses (%d more at output pads)" \
  $stage $mode $corner \
  [expr {1e9 * min(0.0, [sta::worst_slack_scene $scene max])}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
  [sta::endpoint_violation_count max] \
  [expr {1e9 * min(0.0, [sta::worst_slack_scene $scene min])}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}] \
  [sta::endpoint_violation_count min] \
  $core_misses $pad_misses]
