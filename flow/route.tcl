source flow/settings.tcl

read_db build/drb_chip/6_global_route.odb
foreach lib $slow_libs { read_liberty $lib }
source flow/setup.tcl

detailed_route -output_drc build/drb_chip/7_route_drc.rpt -output_maze build/drb_chip/7_route_maze.log \
  -drc_report_iter_step 5 -verbose 1

# Antennas that detailed routing left
# Each round of diodes reruns the router's first passes, so we stop after three.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc build/drb_chip/7_route_drc.rpt -verbose 1
}
check_antennas -report_file build/drb_chip/7_antennas.rpt

report_utilization_figures route
write_db build/drb_chip/7_route.odb
