source flow/settings.tcl

read_db build/drb_chip/2_floorplan.odb
foreach lib $slow_libs { read_liberty $lib }
source flow/setup.tcl

set drb_mode flow
read_sdc constraints/drb_chip.sdc

# Global placement. Metal2 and Metal3 carry most of the local wiring, so the placer
# sees less of them when it judges congestion.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
write_db build/drb_chip/3_1_global_place.odb

# Synthesis leaves one tie cell for each constant, so each load gets its own now
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# Drivers and loads, then legal rows
estimate_parasitics -placement
repair_design
report_worst_slack -max -digits 3

# Setup at the slow corner, sizing and buffering only; hold waits for the clock tree
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Buffers and ties added since the grid was built take their supplies here
global_connect
write_db build/drb_chip/3_place.odb

source flow/place_report.tcl
