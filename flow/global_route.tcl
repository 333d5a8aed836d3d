source flow/settings.tcl

read_db build/drb_chip/5_cts.odb
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
source flow/setup.tcl

set drb_mode flow
set ::clock_tree_built 1
read_sdc constraints/drb_chip.sdc
set_propagated_clock [all_clocks]

# Layer adjustments
# Crowding Metal2 is what slows detailed routing most, so the global router leaves it
# the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

pin_access
global_route -congestion_iterations 50 -congestion_report_file build/drb_chip/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# Repair against global-route parasitics
# Extraction after detailed routing found up to twice the estimated load on long nets, so
# every net keeps 20% of its slew and load limits to spare. The forwarded ports are left
# to their trimmed delay chains, because with two corners loaded their generated clocks'
# latency mixes the corners.
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_false_path -to [get_ports $forwarded_ports]
# Buffer removal is left out of this repair. In run 42 the incremental router stopped with
# GRT-0228 (an edge's usage read 65514 of 3400, a count gone below zero) just after a pass
# that had removed buffers was undone, 638 iterations in, with WNS stuck for the last 100.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
unset_path_exceptions -to [get_ports $forwarded_ports]
detailed_placement
# The incremental route reroutes only the nets that the repair changed, with fewer passes
# against congestion, and after a long repair it ended over capacity (runs 29 and 30),
# although the full route before the repair used 22% of the resources. A full route of
# the repaired placement is then tried, and it must end clean. If it doesn't, the
# database is kept for a look at the congestion map.
if {[catch {global_route -end_incremental -congestion_report_file \
    build/drb_chip/6_congestion_repair.rpt} message]} {
  puts "6_global_route: incremental route congested, routing again in full"
  if {[catch {global_route -congestion_iterations 50 \
      -congestion_report_file build/drb_chip/6_congestion_full.rpt -verbose} message]} {
    write_db build/drb_chip/6_global_route_congested.odb
    error $message
  }
}

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file build/drb_chip/6_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_utilization_figures global_route
write_db build/drb_chip/6_global_route.odb

set stage 6_global_route
source flow/timing_report.tcl
