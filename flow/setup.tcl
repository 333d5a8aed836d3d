# Shared by the OpenROAD stages, once the design is loaded
set_dont_use $dont_use_cells

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Wire RC for placement estimates as the platform gives it, and layer and via RC for
# estimates on global routes as our own extraction gives them
source $platform_dir/setRC.tcl
# The loop's names carry an estimate_ prefix, since the sessions that source this file keep
# their own corner in $corner
foreach estimate_scene [sta::scenes] {
  # a session of one corner names it in DRB_CORNER, else it is the slow one
  set estimate_corner $estimate_scene
  if {$estimate_scene eq "default"} {
    set estimate_corner [expr {[info exists ::env(DRB_CORNER)] ? $::env(DRB_CORNER) : "slow"}]
  }
  set estimate_scale [dict get $estimate_corner_scales $estimate_corner]
  set estimate_args [expr {[llength [sta::scenes]] > 1 ? [list -corner $estimate_scene] : {}}]
  foreach {estimate_layer estimate_cap} $estimate_layer_caps {
    set_layer_rc -layer $estimate_layer -capacitance [expr {$estimate_cap * $estimate_scale}] \
      -resistance $estimate_wire_res {*}$estimate_args
  }
  foreach estimate_via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $estimate_via -resistance $estimate_cut_res {*}$estimate_args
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
