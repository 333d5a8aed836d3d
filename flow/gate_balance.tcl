# Clock gates held to their clock's mean arrival
# The tree builder balances each clock gate's subtree on its own and hangs the gates on the
# clock's tree like registers, so a gate with a few dozen registers delivers its edge
# about 1 ns before the mean of its clock, and a gate with a thousand registers about 1 ns
# after it. Run 12 at the tree, slow corner: clk_core registers from 2.3 to 5.6 ns, the
# SPI event counters' gates at 2.6 ns against a mean of 3.7 ns, and its worst setup path
# at global route (-0.58 ns) launched at 5.09 ns and captured at 2.19 ns.
# Each top-level gate, and the registers of each leaf of a free tree, that arrive on average
# more than gate_balance_slack before their clock's mean get a chain of delay cells, which
# take a third of a buffer's switching energy for each ns, then buffers to reach the mean.
# A gate's chain sits behind it, between its output and its subtree, so that it stops
# with the gate: run 14 had the chains ahead of the gates, where they took 3.35 mW in the
# idle run. Nested gates move with the gate above them. Late gates and leaves are left as
# they are.

set gate_block [ord::get_db_block]
set gate_buffer [[ord::get_db] findMaster $gate_balance_buffer]
set gate_delay [[ord::get_db] findMaster $gate_balance_delay]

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

# The chain: delay cells for the bulk, then buffers for the rest. A first chain of each
# kind measures its step.
set gate_trials {}
set index 0
foreach entry $gate_entries {
  lassign $entry loads source location pins label tail clock
  set before [gate_mean_arrival $pins]
  set deficit [expr {$gate_target($clock) - $before}]
  if {$deficit <= $gate_balance_slack} { continue }
  set delays [expr {int(floor($deficit / $gate_balance_delay_step))}]
  set buffers [expr {max(1, int(round(($deficit - $delays * $gate_balance_delay_step) / $gate_balance_step)))}]
  set name gate_delay_$index
  incr index
  set length [gate_set_chain $name 0 [concat [gate_repeat $gate_delay $delays] [gate_repeat $gate_buffer $buffers] $tail] \
    $source $loads $location]
  lappend gate_trials [list $entry $name $before $delays $buffers $length]
}
estimate_parasitics -placement

# Corrections from the measured arrival
# The trial chains can overshoot: a delay cell that drives a leaf's own buffer took up to
# 0.8 ns against the 0.62 ns step, and buffers can't go below none. In run 31 that put
# leaves of one to three registers up to 0.78 ns past the mean (6.13 ns against 5.35 ns),
# u_core/mbist_active among them, while gates with early subtrees stayed below it, and the
# worst setup path at global route (-0.886 ns) ran between the two. So each chain's delay cells
# are sized from the step that its trial measured, and delay cells come out where the
# chain overshoots. The moved groups also raise the clock's mean (run 31: 5.35 ns before,
# 5.65 ns after), so a second round aims at the mean after the first. Some of those small
# leaves hold registers that launch long paths across the core, which an early clock
# serves, so the chain of a group of a few registers never takes the paths they launch
# below a margin of setup slack. Large groups are balanced regardless, because the paths
# they capture count as much, and their launch slack before repair says little.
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

proc gate_resize_chain {trial_entry target} {
  upvar 1 gate_chain_length chain_length gate_chain_delays chain_delays gate_chain_buffers chain_buffers
  lassign $trial_entry entry name before
  lassign $entry loads source location pins label tail clock
  set after [gate_mean_arrival $pins]
  set delays $chain_delays($name)
  set buffers $chain_buffers($name)
  set delay_step $::gate_balance_delay_step
  if {$delays > 0 && $after > $before} {
    set delay_step [expr {max($delay_step, ($after - $before - $buffers * $::gate_balance_step) / $delays)}]
  }
  set error [expr {$target - $after}]
  if {[llength $pins] <= $::gate_balance_launch_group} {
    set error [expr {min($error, [gate_launch_slack $pins] - $::gate_balance_launch_margin)}]
  }
  if {$error < 0} {
    set out [expr {min($delays, int(round(-$error / $delay_step)))}]
    set delays [expr {$delays - $out}]
    set error [expr {$error + $out * $delay_step}]
  }
  set buffers [expr {max(0, $buffers + int(round($error / $::gate_balance_step)))}]
  set chain_length($name) [gate_set_chain $name $chain_length($name) \
    [concat [gate_repeat $::gate_delay $delays] [gate_repeat $::gate_buffer $buffers] $tail] $source $loads $location]
  set chain_delays($name) $delays
  set chain_buffers($name) $buffers
}

array set gate_chain_length {}
array set gate_chain_delays {}
array set gate_chain_buffers {}
foreach trial_entry $gate_trials {
  lassign $trial_entry entry name before delays buffers length
  set gate_chain_length($name) $length
  set gate_chain_delays($name) $delays
  set gate_chain_buffers($name) $buffers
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
  lappend gate_final [list $label $clock $pins $before $gate_chain_delays($name) $gate_chain_buffers($name)]
}
foreach entry $gate_final {
  lassign $entry label clock pins before delays buffers
  puts [format "gate balance: %s (%s, %d registers) from %.3f ns to %.3f ns, mean %.3f ns, %d delay cells and %d buffers" \
    $label $clock [llength $pins] $before [gate_mean_arrival $pins] $gate_target($clock) $delays $buffers]
}
foreach clock [lsort [array names gate_target]] {
  puts [format "gate balance: %s mean %.3f ns before, %.3f ns after the first round, %.3f ns after" \
    $clock $gate_first_target($clock) $gate_target($clock) [gate_clock_mean $clock]]
}
puts "gate balance: [llength $gate_final] gates and leaves, $gate_cells cells"
detailed_placement
