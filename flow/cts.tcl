source flow/settings.tcl

read_db build/drb_chip/4_scan.odb
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
source flow/setup.tcl

set drb_mode flow
read_sdc constraints/drb_chip.sdc

set block [ord::get_db_block]

# Falling-edge flops get their own copy of the clock inverter
repair_clock_inverters

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own and clocks them well before the flops
# around them. We take the SRAM clock pins off their nets here and hang each on a leaf of
# the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# Root buffers behind the clock muxes
# The tree builder clones a clock mux whose sinks spread, as those of clk_tx do, and a
# clone splits the tree in two, which the scan chains would cross without a lockup latch.
# Each mux (the cell of a drb_clock_mux wrapper) therefore drives one buffer at the centre
# of its sinks, and the tree starts there. For clk_tx the wire from the mux to that buffer
# is the trunk toward both transmit ports and the host-out logic.
set root_master [[ord::get_db] findMaster $cts_root_buffer]
foreach inst [$block getInsts] {
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]] || ![string match */u_cell [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lappend loads $iterm
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name [lindex [split [string map {\\/ /} [$net getName]] /] end]_root
  set buffer [odb::dbInst_create $block $root_master $name]
  set root [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $root
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
}
detailed_placement

# Trees
# clk_core starts at its pad in the middle of the north edge, and the receive, transmit,
# host and SPI trees at the root buffers behind their muxes, each within its own logic.
# Clock gates start subtrees of their own.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance -buf_list $cts_buffers \
  -root_buf $cts_root_buffer -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# SRAM clock pins onto register leaves
# Each pin goes to the nearest leaf of its own tree that still has room under the fanout
# limit. A leaf is a clock net driven by a tree buffer that drives flops.
proc leaves_below {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set below {}
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend below [[$inst findITerm X] getNet]
      } elseif {[$master isSequential]} {
        incr sinks
      }
    }
    if {$sinks > 0} { lappend leaves $current }
    lappend pending {*}$below
  }
  return $leaves
}

proc signal_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

# A pin whose nearest leaf with room lies beyond sram_clock_reach gets a buffer of its own
# beside the macro instead, driven from the net above the nearest leaf, so that it sits at
# that leaf's level. Run 21's host-in queue had its port B clock on a leaf 468 um away,
# 1.3 ns after the registers that take its read data, and missed setup by 0.28 ns.
set sram_clock_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_clock_nets [dict create]
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set nearest NULL
  foreach leaf [leaves_below $root] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
    if {[signal_loads $leaf] >= $cts_cluster_size} { continue }
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    puts "cts: no free leaf below [$root getName], [[$iterm getInst] getName]/[[$iterm getMTerm] getName] stays on the root"
    set best $root
    set best_distance 0
  } elseif {[ord::dbu_to_microns $best_distance] > $sram_clock_reach && $nearest ne "NULL"} {
    set above [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
    set key [list [[$iterm getInst] getName] [$above getName]]
    if {![dict exists $sram_clock_nets $key]} {
      set name sram_clock_[dict size $sram_clock_nets]
      set buffer [odb::dbInst_create $block $sram_clock_master $name]
      set local [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $above
      [$buffer findITerm X] connect $local
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
      dict set sram_clock_nets $key $local
    }
    set best [dict get $sram_clock_nets $key]
    set best_distance 0
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Clock nets over the fanout limit
# The tree builder drives some subtree roots with more tree buffers than Liberty's fanout
# limit of 8 allows (run 14: the roots of both MBIST history subtrees drive 16). Each such
# tree net gets its loads split, in order of x, into groups of at most cts_cluster_size,
# each behind an sg13g2_buf_8 at the group's centre.
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_index 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} { continue }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  if {[llength $loads] <= $cts_cluster_size} { continue }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $cts_cluster_size - 1) / $cts_cluster_size}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set name clkbuf_split_$split_index
    incr split_index
    set buffer [odb::dbInst_create $block $split_master $name]
    set local [odb::dbNet_create $block ${name}_net]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $local
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  puts "cts: [$net getName] drove [llength $loads] loads, now $groups split buffers"
}
puts "cts: $split_index split buffers on clock nets over the fanout limit"

source flow/tree_size.tcl

source flow/gate_balance.tcl

source flow/forward.tcl

source flow/port_clocks.tcl

# Slow clock edges
# The tree builder hangs some registers straight on long branch nets, where their clock
# edge at the typical corner came out at up to 250 ps against sign-off's 150. Each such
# register gets a buffer of its own beside it.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > $clock_slew_limit} { lappend slow_pins [sta::sta_to_db_pin $pin] }
}
set index 0
foreach iterm $slow_pins {
  set name clock_local_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$iterm getNet]
  set local [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $local
  [$buffer findITerm X] connect $local
  incr index
}
puts "cts: $index clock pins with slow edges get a buffer of their own"
detailed_placement

# Constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc constraints/drb_chip.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# Setup and hold, both corners
# Hold is repaired wherever either corner misses it. On the ring receive and SPI inputs that
# is the slow corner, where the clock tree grows more than the short path from the pad.
# With two corners loaded, a generated clock's latency mixes them, so the forwarded ports'
# slack here is wrong by up to 5 ns. Their chains are trimmed from single-corner sessions
# after this one, and repair leaves their paths alone.
set_false_path -to [get_ports $forwarded_ports]
repair_timing -setup -setup_margin $setup_margin -verbose
source flow/rebuffer_chains.tcl
remove_rebuffer_chains 5_1_cts
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
unset_path_exceptions -to [get_ports $forwarded_ports]
detailed_placement
check_placement -verbose

report_utilization_figures cts
write_db build/drb_chip/5_1_cts.odb

set stage 5_1_cts
source flow/timing_report.tcl
