# Shared by the OpenROAD stages, once the design is loaded
set_dont_use $dont_use_cells

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Wire RC for placement estimates as the platform gives it, and layer and via RC for
# estimates on global routes as our own extraction gives them
source $platform_dir/setRC.tcl
foreach corner [sta::scenes] {
  # a session of one corner names it in DRB_CORNER, else it is the slow one
  set timed $corner
  if {$corner eq "default"} {
    set timed [expr {[info exists ::env(DRB_CORNER)] ? $::env(DRB_CORNER) : "slow"}]
  }
  set scale [dict get $estimate_corner_scales $timed]
  set corner_args [expr {[llength [sta::scenes]] > 1 ? [list -corner $corner] : {}}]
  foreach {layer cap} $estimate_layer_caps {
    set_layer_rc -layer $layer -capacitance [expr {$cap * $scale}] -resistance $estimate_wire_res {*}$corner_args
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance $estimate_cut_res {*}$corner_args
  }
}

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
