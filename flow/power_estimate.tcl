# Standard-cell power of a database by clock domain, on placement parasitics, with the
# activity of an earlier sign-off power run (its activity.tcl sets pins by name, and pins
# that it does not name take the activity propagated to them). Called with DRB_STAGE and
# DRB_ACTIVITY, the folder of that power run. Used to judge clock-tree changes at the tree
# stage against the idle and full-load workloads.

source flow/settings.tcl

set activity $::env(DRB_ACTIVITY)
foreach lib $typ_libs { read_liberty $lib }
read_db build/drb_chip/$::env(DRB_STAGE).odb
source $platform_dir/setRC.tcl

set drb_mode func
set ::clock_tree_built 1
read_sdc constraints/drb_chip.sdc
set_propagated_clock [all_clocks]
set_load 10.0 [all_outputs]
namespace eval ::so {}
source $activity/activity/activity.tcl
estimate_parasitics -placement

# Domain of each register, and of each tree buffer by the root in its name
set domain [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [get_full_name $cell] [get_full_name $clock]
  }
}
set totals [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match sg13g2_IOPad* $cell] || [string match RM_* $cell]} { continue }
  set name [get_full_name $inst]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {[dict exists $domain $name]} {
    set group "registers [dict get $domain $name]"
  } elseif {[string match clkbuf_* $name] && [regexp {clk_(core|tx|rxa|rxb|hin|spi|hout)} $name -> root]} {
    set group "free tree $root"
  } elseif {[string match clkbuf_* $name]} {
    set group "trees behind gates"
  } elseif {[string match gate_* $name]} {
    set group "balancing chains"
  } elseif {[string match *lgcp* $cell]} {
    set group "clock gates"
  } else {
    set group "other"
  }
  if {![dict exists $totals $group]} { dict set totals $group 0.0 }
  dict set totals $group [expr {[dict get $totals $group] + $power}]
}
set sum 0.0
foreach group [lsort [dict keys $totals]] {
  set sum [expr {$sum + [dict get $totals $group]}]
  puts [format "power: %-28s %8.3f mW" $group [expr {1e3 * [dict get $totals $group]}]]
}
puts [format "power: %-28s %8.3f mW" "standard cells" [expr {1e3 * $sum}]]
