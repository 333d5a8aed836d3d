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

# SRAM read data
# The macros allow 64 fF on each read-data pin. Run 4's extraction found up to 103 fF on
# pins whose loads lie far off, which repair at the placement estimate had left alone. Each
# read-data pin whose loads reach more than sram_dout_reach from it gets a buffer at the
# pin, and repair_design then sees the long wire behind that buffer.
set block [ord::get_db_block]
set dout_master [[ord::get_db] findMaster $sram_dout_buffer]
set dout_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    set loads {}
    foreach load [$net getITerms] {
      if {$load eq $iterm} { continue }
      lappend loads $load
      lassign [[$load getInst] getLocation] lx ly
      set reach [expr {max($reach, abs($lx - $px) + abs($ly - $py))}]
    }
    if {[ord::dbu_to_microns $reach] <= $sram_dout_reach} { continue }
    set name sram_dout_buf_$dout_buffers
    set buffer [odb::dbInst_create $block $dout_master $name]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set far [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
      $load disconnect
      $load connect $far
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far
    incr dout_buffers
  }
}
puts "place: $dout_buffers SRAM read-data pins get a buffer at the pin"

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
