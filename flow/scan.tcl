source flow/settings.tcl

read_db build/drb_chip/3_place.odb
foreach lib $slow_libs { read_liberty $lib }
source flow/setup.tcl

set drb_mode flow
read_sdc constraints/drb_chip.sdc

set block [ord::get_db_block]

# Clock tree of each flop
# A tree ends where a clock mux or a pad drives it. In shift every domain clock is clk_core,
# but each mux output is a tree of its own, so a chain that crosses from one to another
# gets a lockup latch. Clock gates, buffers and inverters lie inside a tree, and an odd
# number of inverters makes a falling-edge flop.
proc clock_tree {net} {
  set inversions 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$net getName] $inversions]
    }
  }
}

set flops {}
set trees {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![info exists tree_of_net($key)]} {
    set tree_of_net($key) [clock_tree $clock_net]
  }
  lassign $tree_of_net($key) root inversions
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  lappend members($root,$edge) $inst
  set tree($inst) $root
  set falling($inst) [expr {$edge eq "fall"}]
  if {$root ni $trees} { lappend trees $root }
  lappend flops $inst
}
set flop_count [llength $flops]
puts "scan: $flop_count flops on [llength $trees] clock trees"
foreach root $trees {
  foreach edge {rise fall} {
    if {[info exists members($root,$edge)]} {
      puts [format "  %-40s %-4s %6d" $root $edge [llength $members($root,$edge)]]
    }
  }
}

# Synchronizer first stages
# drb_sync, drb_reset_sync and the Gray pointer synchronizers all name it stage1. A chain
# may not end on one, nor leave its tree right after one.
foreach inst $flops {
  set first_stage($inst) [string match *stage1* [$inst getName]]
}

# Nearest-neighbor order
# Flops go into 30 um bins, and each step searches rings of bins around the last flop
# until no closer flop can be found.
proc order_by_nearest {insts x y} {
  set bin 30000
  array set bins {}
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    lappend bins([expr {$ix / $bin}],[expr {$iy / $bin}]) [list $inst $ix $iy]
  }
  set span [expr {[ord::microns_to_dbu 4000] / $bin}]
  set order {}
  set left [llength $insts]
  while {$left > 0} {
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    set best {}
    set best_distance 0
    for {set ring 0} {$ring <= $span} {incr ring} {
      if {$best ne {} && ($ring - 1) * $bin > $best_distance} { break }
      for {set i -$ring} {$i <= $ring} {incr i} {
        set step [expr {abs($i) == $ring ? 1 : 2 * $ring}]
        if {$step == 0} { set step 1 }
        for {set j -$ring} {$j <= $ring} {incr j $step} {
          set key [expr {$bx + $i}],[expr {$by + $j}]
          if {![info exists bins($key)]} { continue }
          foreach item $bins($key) {
            lassign $item inst ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best eq {} || $distance < $best_distance} {
              set best [list $key $item]
              set best_distance $distance
            }
          }
        }
      }
    }
    lassign $best key item
    set index [lsearch -exact $bins($key) $item]
    set bins($key) [lreplace $bins($key) $index $index]
    if {[llength $bins($key)] == 0} { unset bins($key) }
    lassign $item inst x y
    lappend order $inst
    incr left -1
  }
  return $order
}

proc last_location {order default} {
  if {[llength $order] == 0} { return $default }
  return [[lindex $order end] getLocation]
}

# Chain heads
# A falling-edge flop shifts half a cycle after the rising-edge flops of its tree, so it
# must come before them and may follow nothing that shifts on a rising edge. Each tree
# with falling-edge flops therefore starts a chain of its own, falling edge first.
set scan_in_pads {}
set scan_out_muxes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_in_pads [$block findInst u_pad_hin_data_$chain]
  set mux [$block findInst "u_core\\/g_scan_out\\\[$chain\\\].u_mux"]
  if {$mux eq "NULL"} { error "scan: no scan-out mux for chain $chain" }
  lappend scan_out_muxes $mux
}

set heads {}
set fill_trees {}
foreach root $trees {
  if {[info exists members($root,fall)]} {
    lappend heads $root
  } else {
    lappend fill_trees $root
  }
}
if {[llength $heads] > $scan_chain_count} {
  error "scan: [llength $heads] trees with falling-edge flops, more than $scan_chain_count chains"
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set chain_flops($chain) {}
  if {$chain < [llength $heads]} {
    set root [lindex $heads $chain]
    set start [[lindex $scan_in_pads $chain] getLocation]
    set order [order_by_nearest $members($root,fall) {*}$start]
    if {[info exists members($root,rise)]} {
      lappend order {*}[order_by_nearest $members($root,rise) {*}[last_location $order $start]]
    }
    set chain_flops($chain) $order
  }
}

# Remaining trees
# One nearest-neighbor walk runs through the smaller trees first and then clk_core, which
# spans the core, starting between the host pads where the chains begin and end. The
# walk is then dealt out so that every chain gets the same length to within one flop.
set fill_trees [lsort -command {apply {{a b} {
  expr {[llength $::members($a,rise)] - [llength $::members($b,rise)]}
}}} $fill_trees]
set walk {}
set position [[lindex $scan_in_pads [expr {$scan_chain_count / 2}]] getLocation]
foreach root $fill_trees {
  lappend walk {*}[order_by_nearest $members($root,rise) {*}$position]
  set position [last_location $walk $position]
}

set next 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {($flop_count * ($chain + 1)) / $scan_chain_count \
    - ($flop_count * $chain) / $scan_chain_count}]
  set take [expr {$length - [llength $chain_flops($chain)]}]
  if {$take < 0} { error "scan: chain $chain head is longer than a chain" }
  lappend chain_flops($chain) {*}[lrange $walk $next [expr {$next + $take - 1}]]
  incr next $take
}

# First stages off chain ends and tree changes
# Such a flop swaps with the nearest earlier flop of its tree and edge that is no first stage.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order $chain_flops($chain)
  set last [expr {[llength $order] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    set inst [lindex $order $index]
    if {!$first_stage($inst)} { continue }
    if {$index < $last && $tree([lindex $order [expr {$index + 1}]]) eq $tree($inst)} { continue }
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $order $other]
      if {$tree($candidate) eq $tree($inst) && $falling($candidate) == $falling($inst)
          && !$first_stage($candidate)} { break }
    }
    if {$other < 0} { error "scan: no flop to swap with [$inst getName]" }
    set order [lreplace $order $other $other $inst]
    set order [lreplace $order $index $index $candidate]
  }
  set chain_flops($chain) $order
}

# Stitching
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst reference} {
  $inst setLocation {*}[$reference getLocation]
  $inst setPlacementStatus PLACED
}

set chain_file [open build/drb_chip/scan_chains.txt w]
puts $chain_file "# chain position instance clock (a leading ~ marks a falling-edge flop)"
set lockups 0
set scan_wire 0
# Scan-in buffers
# A chain's first flop can lie far from its pad, and run 4 found the hin_data[4] pad
# driving 536 fF (antenna diodes included) against its 512. Each scan-in pad therefore
# drives a buffer at the nearest point of the core, and the buffer drives the chain.
set scan_in_master [[ord::get_db] findMaster $scan_in_buffer]
set core [$block getCoreArea]
proc scan_in_net {pad chain} {
  global block scan_in_master core
  set pad_net [[$pad findITerm p2c] getNet]
  set box [[$pad findITerm p2c] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$scan_in_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$scan_in_master getHeight])}]
  set buffer [odb::dbInst_create $block $scan_in_master scan_in_buf_$chain]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_in_${chain}_net]
  [$buffer findITerm A] connect $pad_net
  [$buffer findITerm X] connect $net
  return $net
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous_net [scan_in_net [lindex $scan_in_pads $chain] $chain]
  set previous {}
  set position 0
  foreach inst $chain_flops($chain) {
    if {$previous ne {} && $tree($previous) ne $tree($inst)} {
      # Lockup latch, open while the launching clock is low, so the next tree captures the
      # launching flop's old value even when its own edge comes late
      set name scan_lockup_${chain}_$position
      set latch [odb::dbInst_create $block $lockup_master $name]
      place_beside $latch $previous
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      place_beside $tie $previous
      set tie_net [odb::dbNet_create $block ${name}_reset]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set previous_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous_net
      incr lockups
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous_net
    if {$previous ne {}} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set scan_wire [expr {$scan_wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set clock [string map {\\ {}} $tree($inst)]
    if {$falling($inst)} { set clock ~$clock }
    puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]] $clock"
    set previous_net [output_net $inst Q scan_chain_${chain}_$position]
    set previous $inst
    incr position
  }

  # Chain end onto the scan-out mux, whose A1 synthesis tied low
  set a1 [[lindex $scan_out_muxes $chain] findITerm A1]
  set tie_net [$a1 getNet]
  $a1 disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  $a1 connect $previous_net
  puts [format "scan: chain %d, %d flops, first %s, last %s" $chain $position \
    [[lindex $chain_flops($chain) 0] getName] [$previous getName]]
}
close $chain_file
puts [format "scan: %d lockup latches, %.0f um of flop-to-flop distance" $lockups \
  [ord::dbu_to_microns $scan_wire]]

# Scan enable and the long scan-in and scan-out wires get buffers, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

report_utilization_figures scan
write_db build/drb_chip/4_scan.odb
