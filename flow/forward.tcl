# Forwarded clocks against their data
# The neighbor wants the data to change 1.0 to 5.5 ns after the forwarded edge at the pins,
# in both corners. The output pads alone take about 0.6 ns of that window at the fast
# corner (a falling data edge leaves the pad 0.4 ns before a rising clock edge) and 0.4 ns
# at the slow one (the 5% derates on 4 ns of pad delay), and the slow corner stretches
# every delay on chip by about 2.6, which leaves about 0.2 ns to spare on either side.
# Clock paths that part early in the tree stretch further, so each group's clock source
# and data registers hang on one port root buffer: the clock source directly and the data
# registers through leaf buffers of their own. A chain of delay cells before each data pad
# sets the lag, and a strong buffer drives every pad of the group. The scan-out muxes of
# hout_data come after the chain, so that scan data skip it.

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

proc find_instance {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $name [string map {\\ {}} [$inst getName]]]} { return $inst }
  }
  error "forward: no instance $name"
}

proc add_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# A chain of cells between a load pin and the net that drives it
proc insert_chain {load masters name location} {
  set net [$load getNet]
  $load disconnect
  set index 0
  foreach master $masters {
    set inst [add_cell $master ${name}_$index $location]
    set out [odb::dbNet_create [ord::get_db_block] ${name}_${index}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    set net $out
    incr index
  }
  $load connect $net
}

# Inside the core, beside a pad
proc beside_pad {pad} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [[$pad findITerm c2p] getAvgXY] found x y
  set margin [ord::microns_to_dbu 10]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - 3 * $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

# The scan-out mux's functional input on the way from a pad to its register, or NULL
proc scan_mux_input {pad} {
  set load [$pad findITerm c2p]
  while {1} {
    set inst [[[$load getNet] getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      return [$inst findITerm A0]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set load [$inst findITerm A]
    } else {
      return NULL
    }
  }
}

# From a pad back through buffers, inverters and the scan-out mux to the data register. Returns the
# register and the pin on the register's output net that leads to the pad.
proc data_register {pad} {
  set load [$pad findITerm c2p]
  while {1} {
    set inst [[[$load getNet] getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst $load]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set load [$inst findITerm A]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set load [$inst findITerm A0]
    } else {
      error "forward: [$pad getName] is driven through $master"
    }
  }
}

foreach {group clock_source source_pin} {
  txa u_core/u_clocks/u_forward_txa/u_cell A
  txb u_core/u_clocks/u_forward_txb/u_cell A
  hout u_core/hout_clk_div* CLK
} {
  set source [find_instance $clock_source]
  set clock_pad [$block findInst u_pad_${group}_clk]
  # Pads in their order along the edge, so that each leaf takes neighbouring registers. In
  # the database's order, run 10's second hout leaf fed two registers 650 um apart, and the
  # slow edge there got a buffer that put hout_valid 0.72 ns behind its clock's mean.
  set data_pads {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_pad_${group}_* $name] && $name ne "u_pad_${group}_clk"} {
      lassign [$inst getLocation] x y
      lappend data_pads [list [expr {$x + $y}] $inst]
    }
  }
  set data_pads [lmap entry [lsort -integer -index 0 $data_pads] { lindex $entry 1 }]

  # Port root on the tree net above the first data register's leaf
  lassign [data_register [lindex $data_pads 0]] register
  set leaf_buffer [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
  set port_root [add_cell $buffer_master ${group}_port_root [$leaf_buffer getLocation]]
  set root_net [odb::dbNet_create $block ${group}_port_root_net]
  [$port_root findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$port_root findITerm X] connect $root_net
  [$source findITerm $source_pin] disconnect
  [$source findITerm $source_pin] connect $root_net

  # Data registers on leaves of their own, seven each
  set count 0
  foreach pad $data_pads {
    lassign [data_register $pad] register
    if {$count % 7 == 0} {
      set name ${group}_port_leaf_[expr {$count / 7}]
      set leaf [add_cell $buffer_master $name [$register getLocation]]
      set leaf_net [odb::dbNet_create $block ${name}_net]
      [$leaf findITerm A] connect $root_net
      [$leaf findITerm X] connect $leaf_net
    }
    set old_leaf [[$register findITerm CLK] getNet]
    [$register findITerm CLK] disconnect
    [$register findITerm CLK] connect $leaf_net
    if {[llength [$old_leaf getITerms]] == 1} {
      set orphan [[$old_leaf getFirstOutput] getInst]
      odb::dbInst_destroy $orphan
      odb::dbNet_destroy $old_leaf
    }
    incr count
  }

  # Pad drivers and delay chains
  foreach pad $data_pads {
    set pad_name [string range [$pad getName] 6 end]
    insert_chain [$pad findITerm c2p] [list $buffer_master] ${pad_name}_driver [beside_pad $pad]
    set load [scan_mux_input $pad]
    if {$load eq "NULL"} {
      set load [[$block findInst ${pad_name}_driver_0] findITerm A]
    }
    insert_chain $load [lrepeat [dict get $forward_delay_cells $group] $delay_master] \
      ${pad_name}_delay [[$load getInst] getLocation]
  }
  insert_chain [$clock_pad findITerm c2p] [list $buffer_master] ${group}_clk_driver \
    [beside_pad $clock_pad]
}
