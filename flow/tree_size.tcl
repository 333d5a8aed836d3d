# Lighter buffers on the free part of each clock tree
# The tree builder puts sg13g2_buf_16 at every level. Above the clock gates those buffers
# switch in every cycle whether the logic works or not, so they set the idle-to-load ratio.
# Each buffer between a tree's root and its clock gates or registers, the first one of the
# tree excepted, gets the smallest size whose output edge at the slow corner stays within
# tree_size_slew on placement parasitics. Buffers are sized from the leaves up, so that
# each one sees the input pins of the sizes below it. Run 19's idle run: 185 sg13g2_buf_8
# of the free trees, sized by pin count and spread, took 3.7 of the 11.3 mW, and sizing
# them by their edges instead (on that run's extracted layout) gave 9.8 mW.
# Buffers below a clock gate keep their size, since they switch only while their logic
# works. The clock-edge step after the tree still gives any register pin with a slow edge
# its own buffer.

set tree_size_block [ord::get_db_block]
set tree_size_masters {}
foreach name $tree_size_cells {
  lappend tree_size_masters [[ord::get_db] findMaster $name]
}

# Tree buffers below a root net, down to the clock gates and registers, each with its depth
proc tree_size_buffers {root} {
  set found {}
  set pending [list $root 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net depth]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend found $inst $depth
        lappend pending [[$inst findITerm X] getNet] [expr {$depth + 1}]
      }
    }
  }
  return $found
}

# Free tree buffers with their depth below the root
set tree_size_found {}
foreach net [$tree_size_block getNets] {
  # Tree roots: nets that feed a tree buffer and are driven by a pad or a flow root buffer
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {![string match sg13g2_IOPadIn $driver_master] && ![string match *_root [$driver_inst getName]]} {
    continue
  }
  if {[lsearch -exact $tree_size_kept_roots [$driver_inst getName]] >= 0} { continue }
  foreach {buffer depth} [tree_size_buffers $net] {
    # the tree's first buffer drives its trunk
    if {$depth == 0} { continue }
    lappend tree_size_found [list $buffer $depth]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tree_size_edge {buffer} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins [$buffer getName]/X]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

set tree_size_count [dict create]
foreach entry [lsort -integer -decreasing -index 1 $tree_size_found] {
  set buffer [lindex $entry 0]
  foreach master $tree_size_masters {
    $buffer swapMaster $master
    if {[tree_size_edge $buffer] <= $tree_size_slew} { break }
  }
  dict incr tree_size_count [$master getName]
}
puts "tree size: [llength $tree_size_found] free tree buffers sized: $tree_size_count"
detailed_placement
