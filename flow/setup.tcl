# Shared by the OpenROAD stages, once the design is loaded
set_dont_use $dont_use_cells

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Layer and via RC as the platform correlates them with extraction
source $platform_dir/setRC.tcl

# Standard-cell and macro area against the core, as the floorplan targets count it
proc report_utilization_figures {stage} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  puts [format "%s: standard cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $stage $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
