# Clock gates held to their clock's mean arrival
# The tree builder balances each clock gate's subtree on its own and hangs the gates on the
# clock's tree like registers, so a gate with a few dozen registers delivers its edge
# about 1 ns before the mean of its clock, and a gate with a thousand registers about 1 ns
# after it. Run 12 at the tree, slow corner: clk_core registers from 2.3 to 5.6 ns, the
# SPI event counters' gates at 2.6 ns against a mean of 3.7 ns, and its worst setup path
# at global route (-0.58 ns) launched at 5.09 ns and captured at 2.19 ns.
# Each top-level gate, and the registers of each leaf of a free tree, that arrive on average
# more than gate_balance_slack before their clock's mean get a chain of delay cells, which
# take less switching energy for each ns than buffers, and at most two buffers to reach the
# mean.
# A gate's chain sits behind it, between its output and its subtree, so that it stops
# with the gate: run 14 had the chains ahead of the gates, where they took 3.35 mW in the
# idle run. Nested gates move with the gate above them. Late gates and leaves are left as
# they are.

set gate_block [ord::get_db_block]
set gate_buffer [[ord::get_db] findMaster $gate_balance_buffer]
set gate_delay [[ord::get_db] findMaster $gate_balance_delay]
set gate_trim [[ord::get_db] findMaster $gate_balance_trim]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc gate_is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc gate_is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

# True when the net reaches its root through buffers and inverters only
proc gate_top_level {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1 }
    set inst [$driver getInst]
    if {[gate_is_clock_gate $inst]} { return 0 }
    if {![gate_is_repeater $inst]} { return 1 }
    set net [[$inst findITerm A] getNet]
  }
}

# Clock pins of the sequential cells below a gate's output, nested gates' included
proc gate_register_pins {gate} {
  set pins {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[gate_is_repeater $inst]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif {[gate_is_clock_gate $inst]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        if {[info exists ::gate_sta_pin($iterm)]} { lappend pins $::gate_sta_pin($iterm) }
      }
    }
  }
  return $pins
}

proc gate_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc gate_clock_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[get_full_name [get_property $pin clock_domains]] eq $clock} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# A chain of delay cells and buffers from a source net to some of its loads, built anew
# from a list of masters. Cell k is NAME_k, and the loads hang on the last one.
proc gate_set_chain {name length masters source loads location} {
  set block [ord::get_db_block]
  foreach load $loads { $load disconnect }
  for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
    set inst [$block findInst ${name}_$index]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set tail $source
  set index 0
  foreach master $masters {
    set inst [odb::dbInst_create $block $master ${name}_$index]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $tail
    set tail [odb::dbNet_create $block ${name}_${index}_net]
    [$inst findITerm X] connect $tail
    incr index
  }
  foreach load $loads { $load connect $tail }
  return [llength $masters]
}

proc gate_repeat {master count} {
  set list {}
  for {set index 0} {$index < $count} {incr index} { lappend list $master }
  return $list
}

# Long delay cells, short delay cells and buffers that come nearest a delay, with the steps
# scaled by a measured factor. Of two choices within a few ps the one of less energy wins.
proc gate_compose {total scale} {
  set delay_step [expr {$::gate_balance_delay_step * $scale}]
  set trim_step [expr {$::gate_balance_trim_step * $scale}]
  set buffer_step [expr {$::gate_balance_step * $scale}]
  set best {0 0 0}
  set best_cost [expr {abs($total)}]
  set most [expr {max(0, int(ceil($total / $delay_step)) + 1)}]
  for {set delays 0} {$delays <= $most} {incr delays} {
    for {set trims 0} {$trims <= 2} {incr trims} {
      for {set buffers 0} {$buffers <= $::gate_balance_buffers} {incr buffers} {
        set error [expr {$total - $delays * $delay_step - $trims * $trim_step - $buffers * $buffer_step}]
        set cost [expr {abs($error) + 0.0005 * (41 * $delays + 24 * $trims + 11 * $buffers)}]
        if {$cost < $best_cost} {
          set best [list $delays $trims $buffers]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

proc gate_masters {composition tail} {
  lassign $composition delays trims buffers
  return [concat [gate_repeat $::gate_delay $delays] [gate_repeat $::gate_trim $trims] \
    [gate_repeat $::gate_buffer $buffers] $tail]
}

proc gate_nominal {composition} {
  lassign $composition delays trims buffers
  return [expr {$delays * $::gate_balance_delay_step + $trims * $::gate_balance_trim_step + \
    $buffers * $::gate_balance_step}]
}

# Register clock pins in the timer, by their database pin
array set gate_sta_pin {}
foreach pin [all_registers -clock_pins] {
  set gate_sta_pin([sta::sta_to_db_pin $pin]) $pin
}

set gate_leaf_end [[ord::get_db] findMaster sg13g2_buf_4]

# Entries: the chain's loads, its source net, its location, the registers it moves, a
# label, and the cells that end the chain
# Top-level gates move their subtree by a chain between the gate's output and the loads of
# that net, which ends in a buffer that drives them all.
set gate_entries {}
foreach inst [$gate_block getInsts] {
  if {![gate_is_clock_gate $inst]} { continue }
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL" || ![gate_top_level $clock_net]} { continue }
  set pins [gate_register_pins $inst]
  if {[llength $pins] == 0} { continue }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  lappend gate_entries [list $loads $gated_net [$inst getLocation] $pins [$inst getName] [list $gate_leaf_end]]
}

# Registers on the leaves of the free trees (tree nets above no clock gate) move by a chain
# of their own. Where the leaf net drives registers only, the chain goes ahead of the leaf's
# tree buffer, which still drives them; else it goes between the leaf net and its registers
# and ends in a buffer that drives them all. In run 17 every leaf chain ended in such a
# buffer: 119 sg13g2_buf_4 that switch in every cycle, 0.94 of the 11.48 mW of idle power.
foreach net [$gate_block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set inst [$driver getInst]
  if {![string match clkbuf_* [$inst getName]] || ![gate_is_repeater $inst] || ![gate_top_level $net]} {
    continue
  }
  set loads {}
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![info exists gate_sta_pin($iterm)] || [gate_is_clock_gate [$iterm getInst]]} { continue }
    lappend loads $iterm
    lappend pins $gate_sta_pin($iterm)
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $pins] == 0} { continue }
  set all_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr all_loads }
  }
  set input [$inst findITerm A]
  if {$all_loads == [llength $loads] && [$input getNet] ne "NULL"} {
    lappend gate_entries [list [list $input] [$input getNet] [$inst getLocation] $pins [$net getName] {}]
  } else {
    set location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    lappend gate_entries [list $loads $net $location $pins [$net getName] [list $gate_leaf_end]]
  }
}

# The clock of each entry
set clocked {}
foreach entry $gate_entries {
  set clock [get_full_name [get_property [lindex $entry 3 0] clock_domains]]
  if {[llength $clock] == 1} { lappend clocked [linsert $entry end $clock] }
}
set gate_entries $clocked
array set gate_target {}
foreach entry $gate_entries {
  set clock [lindex $entry 6]
  if {![info exists gate_target($clock)]} { set gate_target($clock) [gate_clock_mean $clock] }
}

# Shared chains for register subtrees
# Large groups are balanced regardless of their launch slack, because the paths they capture
# count as much, and their launch slack before repair says little. A group of a few registers
# is held back by its launch slack: its chain never takes the paths it launches below a
# margin of setup slack.
set gate_balance_launch_margin 0.3
set gate_balance_launch_group 8

# The least setup slack of the paths that a group's registers launch, at the slow corner
proc gate_launch_slack {pins} {
  set least 1e3
  foreach pin $pins {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack] && $slack < $least} { set least $slack }
    }
  }
  return $least
}

# Every free-tree register of clk_core hangs below one tree buffer (clkbuf_regs_0_clk_core)
# that drives no clock gate. In run 33's trial with a chain for each of its 79 leaves, the
# chains took 2.5 of the 11.0 mW of idle power, most of it on those leaves, where one chain
# ahead of a subtree moves all its leaves at once. So the leaves below each highest tree
# buffer whose subtree holds registers only share one chain ahead of that buffer, unless a
# leaf below it is held back by its launch slack. Such a leaf keeps a chain of its own, and
# the other leaves share chains below the buffers above it.
array set gate_clean {}
proc gate_subtree_clean {net} {
  set key [$net getName]
  if {[info exists ::gate_clean($key)]} { return $::gate_clean($key) }
  set clean 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[gate_is_repeater $inst]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && ![gate_subtree_clean $output]} { set clean 0 }
    } elseif {[gate_is_clock_gate $inst] || ![[$inst getMaster] isSequential]} {
      set clean 0
    }
  }
  set ::gate_clean($key) $clean
  return $clean
}

proc gate_subtree_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[gate_is_repeater $inst]} {
      set pins [concat $pins [gate_subtree_pins [[$inst getFirstOutput] getNet]]]
    } elseif {[info exists ::gate_sta_pin($iterm)]} {
      lappend pins $::gate_sta_pin($iterm)
    }
  }
  return $pins
}

# Tree buffers from a leaf's own buffer up to the root, while they stay in one clean subtree
proc gate_clean_path {inst} {
  set path {}
  while {[string match clkbuf_* [$inst getName]] && [gate_is_repeater $inst]
         && [gate_subtree_clean [[$inst getFirstOutput] getNet]]} {
    lappend path $inst
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} { break }
    set inst [[$input getFirstOutput] getInst]
  }
  return $path
}

array set gate_held {}
set gate_leaf_paths {}
foreach entry $gate_entries {
  lassign $entry loads source location pins label tail clock
  set path {}
  set leaf_net [$gate_block findNet $label]
  if {$leaf_net ne "NULL" && [$leaf_net getFirstOutput] ne "NULL"} {
    set path [gate_clean_path [[$leaf_net getFirstOutput] getInst]]
  }
  set deficit [expr {$gate_target($clock) - [gate_mean_arrival $pins]}]
  set held [expr {[llength $pins] <= $gate_balance_launch_group
                  && [gate_launch_slack $pins] - $gate_balance_launch_margin < $deficit - $gate_balance_slack}]
  if {$held} {
    foreach inst $path { set gate_held([$inst getName]) 1 }
  }
  lappend gate_leaf_paths [list $entry $path $held]
}

set gate_shared {}
set gate_own {}
array set gate_shared_seen {}
foreach item $gate_leaf_paths {
  lassign $item entry path held
  set root ""
  if {!$held} {
    foreach inst $path {
      if {[info exists gate_held([$inst getName])]} { break }
      set root $inst
    }
  }
  if {$root eq ""} {
    lappend gate_own $entry
  } elseif {![info exists gate_shared_seen([$root getName])]} {
    set gate_shared_seen([$root getName]) 1
    set input [$root findITerm A]
    set net [[$root getFirstOutput] getNet]
    lappend gate_shared [list [list $input] [$input getNet] [$root getLocation] [gate_subtree_pins $net] \
      "[$net getName] subtree" {} [lindex $entry 6]]
  }
}
set gate_entries [concat $gate_own $gate_shared]
puts "gate balance: [llength $gate_shared] shared chains for register subtrees, [llength $gate_own] gates and leaves on their own"

# The chain, from the nominal steps, then corrected from its measured delay
set gate_trials {}
set index 0
foreach entry $gate_entries {
  lassign $entry loads source location pins label tail clock
  set before [gate_mean_arrival $pins]
  set deficit [expr {$gate_target($clock) - $before}]
  if {$deficit <= $gate_balance_slack} { continue }
  set composition [gate_compose $deficit 1.0]
  set name gate_delay_$index
  incr index
  set length [gate_set_chain $name 0 [gate_masters $composition $tail] $source $loads $location]
  lappend gate_trials [list $entry $name $before $composition $length]
}
estimate_parasitics -placement

# Corrections from the measured arrival
# The nominal steps miss: a delay cell that drives a leaf's own buffer took up to 0.8 ns
# against the 0.62 ns step. In run 31 that put leaves of one to three registers up to
# 0.78 ns past the mean (6.13 ns against 5.35 ns), u_core/mbist_active among them, while
# gates with early subtrees stayed below it, and the worst setup path at global route
# (-0.886 ns) ran between the two. So each chain is composed again with its steps scaled by
# what its trial measured. The moved groups also raise the clock's mean (run 31: 5.35 ns
# before, 5.65 ns after), so a second round aims at the mean after the first. Some of those
# small leaves hold registers that launch long paths across the core, which an early clock
# serves, so the chain of a group of a few registers never takes the paths they launch
# below a margin of setup slack (see Shared chains).

proc gate_resize_chain {trial_entry target} {
  upvar 1 gate_chain_length chain_length gate_chain_composition chain_composition gate_chain_scale chain_scale
  lassign $trial_entry entry name before
  lassign $entry loads source location pins label tail clock
  set after [gate_mean_arrival $pins]
  set nominal [gate_nominal $chain_composition($name)]
  if {$nominal > 0 && $after > $before} {
    set chain_scale($name) [expr {min(2.5, max(0.5, ($after - $before) / $nominal))}]
  }
  set error [expr {$target - $after}]
  if {[llength $pins] <= $::gate_balance_launch_group} {
    set error [expr {min($error, [gate_launch_slack $pins] - $::gate_balance_launch_margin)}]
  }
  set composition [gate_compose [expr {$after - $before + $error}] $chain_scale($name)]
  set chain_length($name) [gate_set_chain $name $chain_length($name) [gate_masters $composition $tail] \
    $source $loads $location]
  set chain_composition($name) $composition
}

array set gate_chain_length {}
array set gate_chain_composition {}
array set gate_chain_scale {}
foreach trial_entry $gate_trials {
  lassign $trial_entry entry name before composition length
  set gate_chain_length($name) $length
  set gate_chain_composition($name) $composition
  set gate_chain_scale($name) 1.0
}
array set gate_first_target [array get gate_target]
foreach round {1 2} {
  if {$round == 2} {
    foreach clock [array names gate_target] { set gate_target($clock) [gate_clock_mean $clock] }
  }
  foreach trial_entry $gate_trials {
    set clock [lindex $trial_entry 0 6]
    gate_resize_chain $trial_entry $gate_target($clock)
  }
  estimate_parasitics -placement
}

set gate_final {}
set gate_cells 0
foreach trial_entry $gate_trials {
  lassign $trial_entry entry name before
  lassign $entry loads source location pins label tail clock
  incr gate_cells $gate_chain_length($name)
  lappend gate_final [list $label $clock $pins $before $gate_chain_composition($name)]
}
foreach entry $gate_final {
  lassign $entry label clock pins before composition
  lassign $composition delays trims buffers
  puts [format "gate balance: %s (%s, %d registers) from %.3f ns to %.3f ns, mean %.3f ns, %d long and %d short delay cells and %d buffers" \
    $label $clock [llength $pins] $before [gate_mean_arrival $pins] $gate_target($clock) $delays $trims $buffers]
}
foreach clock [lsort [array names gate_target]] {
  puts [format "gate balance: %s mean %.3f ns before, %.3f ns after the first round, %.3f ns after" \
    $clock $gate_first_target($clock) $gate_target($clock) [gate_clock_mean $clock]]
}
puts "gate balance: [llength $gate_final] gates and leaves, $gate_cells cells"
detailed_placement
