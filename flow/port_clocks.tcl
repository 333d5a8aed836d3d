# Clock arrival at the input capture registers
# Sign-off holds every register on a port path within 0.5 ns (3% of the period, if more)
# of the mean clock arrival over all registers of its clock. The tree builder leaves a
# gated subtree later than the free part of its tree, so that mean can lie far from the
# capture registers, which sit in the free part.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pads_of {side} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match u_pad_${side}_* $name] && $name ne "u_pad_${side}_clk"} { lappend pads $inst }
  }
  return $pads
}

# Registers that the pads' inputs reach through buffers and inverters, on one edge of their
# clock
proc capture_registers {pads edge} {
  set registers {}
  foreach pad $pads {
    set pending [list [[$pad findITerm p2c] getNet]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          if {![$iterm isOutputSignal]} { lappend pending [[$load findITerm X] getNet] }
        } elseif {[string match sg13g2_inv_* $master]} {
          if {![$iterm isOutputSignal]} { lappend pending [[$load findITerm Y] getNet] }
        } elseif {[[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
          set driver [[[[$load findITerm CLK] getNet] getFirstOutput] getInst]
          set inverted [string match sg13g2_inv_* [[$driver getMaster] getName]]
          if {$inverted == ($edge eq "fall")} { lappend registers $load }
        }
      }
    }
  }
  return $registers
}

proc mean {values} {
  return [expr {double([::tcl::mathop::+ {*}$values]) / [llength $values]}]
}

proc clock_arrival {registers} {
  set arrivals {}
  foreach register $registers {
    set cell [get_cells [string map {\\ {}} [$register getName]]]
    lappend arrivals [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
  }
  return [mean $arrivals]
}

# Mean arrival over the registers on a clock's rising edge
proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[get_full_name [get_property $pin clock_domains]] eq $clock} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [mean $arrivals]
}

# Tree net some buffer levels above the net that feeds a register's leaf
proc tree_net_above {register levels} {
  set leaf_driver [[[$register findITerm CLK] getNet] getFirstOutput]
  set net [[[$leaf_driver getInst] findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { break }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# The net above a leaf's balancing chain (flow/gate_balance.tcl), or the net itself
# where no chain feeds it
proc net_above_chain {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match gate_delay_* [[$driver getInst] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc add_driver {master name input location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$inst findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]] connect $output
  return $output
}

# Registers onto leaves of their own, five a leaf, fed from a net
proc hang_registers {registers source leaf_master name} {
  set count 0
  foreach register $registers {
    if {$count % 5 == 0} {
      set leaf [add_driver $leaf_master ${name}_leaf_[expr {$count / 5}] $source [$register getLocation]]
    }
    set old_leaf [[$register findITerm CLK] getNet]
    [$register findITerm CLK] disconnect
    [$register findITerm CLK] connect $leaf
    if {[llength [$old_leaf getITerms]] == 1} {
      odb::dbInst_destroy [[$old_leaf getFirstOutput] getInst]
      odb::dbNet_destroy $old_leaf
    }
    incr count
  }
}

# A chain of buffers between a net and all its loads, grown or shrunk to a new length
proc set_chain {net name length new_length} {
  set block [ord::get_db_block]
  set tail $net
  if {$length > 0} { set tail [$block findNet ${name}_[expr {$length - 1}]_net] }
  set loads {}
  foreach iterm [$tail getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  foreach load $loads { $load disconnect }
  for {set index [expr {$length - 1}]} {$index >= $new_length} {incr index -1} {
    set inst [$block findInst ${name}_$index]
    set tail [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  for {set index $length} {$index < $new_length} {incr index} {
    set tail [add_driver $::buffer_master ${name}_$index $tail [[[lindex $loads 0] getInst] getLocation]]
  }
  foreach load $loads { $load connect $tail }
}

# A chain between a net and its loads that brings registers to a target arrival. A first
# chain gives the delay of one buffer, and the chain then gets the length that reaches the
# target. Parasitics must be estimated before the call.
proc fit_chain {net name registers target} {
  set before [clock_arrival $registers]
  set trial [expr {max(1, int(round(($target - $before) / 0.15)))}]
  set_chain $net $name 0 $trial
  estimate_parasitics -placement
  set after [clock_arrival $registers]
  set step [expr {($after - $before) / $trial}]
  set length [expr {max(0, $trial + int(round(($target - $after) / $step)))}]
  set_chain $net $name $trial $length
  return [list $length $step]
}

# Receive capture registers
# They hang behind a chain of buffers from the net above their leaf, and above the leaf's
# balancing chain where it has one: in run 19's first start the capture root hung behind
# such a chain and the capture registers came 0.38 ns after their clock's mean, which
# broke hold from the data pins. The chain brings them to the mean.
foreach {side clock} {rxa rxa_clk rxb rxb_clk} {
  set registers [capture_registers [pads_of $side] rise]
  set root [add_driver $buffer_master ${side}_capture_root \
    [net_above_chain [tree_net_above [lindex $registers 0] 0]] [[lindex $registers 0] getLocation]]
  hang_registers $registers $root $buffer_master ${side}_capture
  estimate_parasitics -placement
  set before [clock_arrival $registers]
  set target [register_mean $clock]
  lassign [fit_chain $root ${side}_capture_delay $registers $target] length step
  puts [format "port clocks: %d %s capture registers at %.3f ns, mean of %s %.3f ns, %d buffers of %.3f ns" \
    [llength $registers] $side $before $clock $target $length $step]
}

# Host-in falling-edge capture registers
# hin_data is captured on both edges of hin_clk, and the input pad passes a falling edge
# about 0.7 ns later than a rising one at the slow corner. The falling-edge capture
# registers therefore take their clock some buffer levels higher in the tree, through
# inverters of their own.
set registers [capture_registers [pads_of hin] fall]
hang_registers $registers [tree_net_above [lindex $registers 0] $hin_capture_levels] \
  $inverter_master hin_capture
puts "port clocks: [llength $registers] falling-edge hin capture registers $hin_capture_levels levels up"

# Core port registers
# The status outputs and the reset synchronizer sit on free branches of clk_core, which
# arrive up to 1.3 ns before the mean that the gated subtrees set (run 10, slow corner).
# Each register that is early by more than 0.3 ns gets a buffer chain of its own ahead of
# its clock pin, sized like the receive chains.
set core_registers {}
foreach pad {u_pad_fault_irq u_pad_wrap_west u_pad_wrap_east} {
  lappend core_registers [lindex [data_register [$block findInst $pad]] 0]
}
# The reset pad reaches its synchronizers' registers through buffers and inverters, which
# placement repair may add (run 14 at global route: u_rst_core behind one, 1.2 ns early)
set pending [list [[[$block findInst u_pad_rst_n] findITerm p2c] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend pending [[$load getFirstOutput] getNet]
    } elseif {[[$load getMaster] isSequential]} {
      set cell [get_cells [string map {\\ {}} [$load getName]]]
      set pin [get_pins -of_objects $cell -filter "name == CLK"]
      if {[llength $pin] == 1 && [get_full_name [get_property $pin clock_domains]] eq "clk_core"} {
        lappend core_registers $load
      }
    }
  }
}
estimate_parasitics -placement
set target [register_mean clk_core]
set index 0
foreach register $core_registers {
  set before [clock_arrival [list $register]]
  if {$target - $before <= 0.3} { continue }
  set name core_port_$index
  incr index
  hang_registers [list $register] [[$register findITerm CLK] getNet] $buffer_master $name
  set root [$block findNet ${name}_leaf_0_net]
  lassign [fit_chain $root ${name}_delay [list $register] $target] length step
  estimate_parasitics -placement
  puts [format "port clocks: %s at %.3f ns, mean of clk_core %.3f ns, %d buffers of %.3f ns, then %.3f ns" \
    [$register getName] $before $target $length $step [clock_arrival [list $register]]]
}


# Transmit port groups
# The ring and host-out groups each hang on a port root of their own (flow/forward.tcl).
# Sign-off holds every port register within 0.5 ns of the mean over all registers of
# clk_tx_ref, but the roots tap the tree next to their first register's leaf, where the
# tree is deep: in run 22 the host-out data registers came 0.63 ns after that mean at the
# slow corner, the east ring's 0.48 ns and the west ring's 0.24 ns. A group that is late
# moves its root's tap up the tree a buffer level at a time, and a group that is early then
# gets a chain of buffers ahead of its root. Either step moves the group's forwarded clock
# and its data registers alike, so the lag at the pins does not change.
proc port_group_registers {group} {
  set registers {}
  set index 0
  while {[set leaf [[ord::get_db_block] findInst ${group}_port_leaf_$index]] ne "NULL"} {
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend registers [$iterm getInst] }
    }
    incr index
  }
  return $registers
}

estimate_parasitics -placement
set target [register_mean clk_tx_ref]
foreach group {txa txb hout} {
  set registers [port_group_registers $group]
  set root [$block findInst ${group}_port_root]
  set before [clock_arrival $registers]
  set arrival $before
  set levels 0
  while {$arrival - $target > 0.1} {
    set driver [[[$root findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { break }
    set tap [[[$driver getInst] findITerm A] getNet]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $tap
    incr levels
    estimate_parasitics -placement
    set arrival [clock_arrival $registers]
  }
  set length 0
  if {$target - $arrival > 0.1} {
    set tap [[$root findITerm A] getNet]
    [$root findITerm A] disconnect
    set head [add_driver $buffer_master ${group}_port_head $tap [$root getLocation]]
    [$root findITerm A] connect $head
    estimate_parasitics -placement
    lassign [fit_chain $head ${group}_port_delay $registers $target] length step
    estimate_parasitics -placement
    set arrival [clock_arrival $registers]
    incr length
  }
  puts [format "port clocks: %s port registers at %.3f ns, mean of clk_tx_ref %.3f ns, %d levels up, %d buffers ahead, then %.3f ns" \
    $group $before $target $levels $length $arrival]
}
