# Floorplan and scan check for CI, on the flow's settings, its floorplan and placed
# databases and the scan chain list. Other inputs can be named for a trial:
#   CHECK_SETTINGS, CHECK_FLOORPLAN, CHECK_PLACED, CHECK_CHAINS
# Exits with 1 when any rule fails.

proc input {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc microns {value} { return [ord::dbu_to_microns $value] }

# Flow settings
source [input CHECK_SETTINGS flow/settings.tcl]
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
verdict [expr {$min_routing_layer in $routing_layers && $max_routing_layer in $routing_layers}] \
  "signal routing $min_routing_layer to $max_routing_layer stays within Metal1 to Metal5"

# Placed database, with the floorplan's beside it
read_db [input CHECK_PLACED build/drb_chip/3_place.odb]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan [input CHECK_FLOORPLAN build/drb_chip/2_floorplan.odb]

# Utilization at the floorplan, with scan flops in place: 53% of the core, to within 2 points
set area 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isCore]} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core [[[$floorplan getChip] getBlock] getCoreArea]
set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
verdict [expr {abs($utilization - 0.53) <= 0.02}] \
  [format "utilization at the floorplan %.1f%% (53%% +/- 2)" [expr {100.0 * $utilization}]]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

verdict [expr {abs([microns [$core dx]] - [microns [$core dy]]) <= $row_height}] \
  [format "core %.2f x %.2f um is square to within a row" [microns [$core dx]] [microns [$core dy]]]

# Macros: role, name pattern, side, shelf, orientation. West macros are flush with the
# west core edge and east ones with the east edge. Shelves count from the south.
set shelf_order {queue reorder retransmit table}
set plan {
  ring_a_reorder    *u_west/u_reorder/*    west reorder    MX
  ring_b_retransmit *u_west/u_retransmit/* west retransmit R0
  ring_b_reorder    *u_east/u_reorder/*    east reorder    R180
  ring_a_retransmit *u_east/u_retransmit/* east retransmit MY
  sequence_table    *u_filter/*            east table      R0
  host_in_queue     *u_host/*hin*          west queue      MX
  host_out_queue    *u_host/*hout*         east queue      R180
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 7}] "[llength $macros] macros, 7 planned"

set tolerance [expr {$row_height + 0.48}]
foreach {role pattern side shelf orientation} $plan {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [string map {\\/ /} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    verdict 0 "$role: [llength $found] macros match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  verdict $inside "$role lies inside the core"
  verdict [expr {[$inst getOrient] eq $orientation}] "$role orientation [$inst getOrient], planned $orientation"
  if {$side eq "west"} {
    set gap [microns [expr {[$box xMin] - [$core xMin]}]]
  } else {
    set gap [microns [expr {[$core xMax] - [$box xMax]}]]
  }
  verdict [expr {$gap <= $tolerance}] [format "%s flush with the %s core edge (%.2f um off)" $role $side $gap]
  dict set shelf_of $role $shelf
  dict set bottom_of $role [microns [$box yMin]]
  dict set top_of $role [microns [$box yMax]]

  # Keep-out: a soft blockage at least 40 um deep over the pin edge, as wide as the macro
  set pins_north [expr {$orientation in {MX R180}}]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[$area xMin] > [$box xMin] || [$area xMax] < [$box xMax]} continue
    if {$pins_north} {
      set ok [expr {[$area yMin] <= [$box yMax] && [microns [expr {[$area yMax] - [$box yMax]}]] >= 40.0}]
    } else {
      set ok [expr {[$area yMax] >= [$box yMin] && [microns [expr {[$box yMin] - [$area yMin]}]] >= 40.0}]
    }
    if {$ok} { set covered 1 }
  }
  verdict $covered "$role has a soft blockage of 40 um or more over its pin edge"
}

# Macros on the manufacturing grid and clear of each other
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set off_grid {}
set overlapping {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend off_grid [$inst getName] }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && \
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend overlapping [$inst getName]
    }
  }
}
verdict [expr {[llength $off_grid] == 0}] "macros on the 5 nm grid"
verdict [expr {[llength $overlapping] == 0}] "macros clear of each other"

# Shelves run south to north: queues on the core's south edge, the sequence table on its north edge
if {[info exists bottom_of] && [dict size $bottom_of] == 7} {
  set ordered 1
  foreach {low high} {host_in_queue ring_a_reorder ring_a_reorder ring_b_retransmit \
      ring_b_retransmit sequence_table host_out_queue ring_b_reorder ring_b_reorder ring_a_retransmit} {
    if {[dict get $top_of $low] > [dict get $bottom_of $high]} { set ordered 0 }
  }
  verdict $ordered "shelves in order from the south: queues, reorder, retransmit, sequence table"
  foreach {role edge} {host_in_queue south host_out_queue south sequence_table north} {
    if {$edge eq "south"} {
      set gap [expr {[dict get $bottom_of $role] - [microns [$core yMin]]}]
    } else {
      set gap [expr {[microns [$core yMax]] - [dict get $top_of $role]}]
    }
    verdict [expr {$gap <= $tolerance}] [format "%s on the %s core edge (%.2f um off)" $role $edge $gap]
  }
  foreach {west east} {ring_a_reorder ring_b_reorder ring_b_retransmit ring_a_retransmit} {
    verdict [expr {abs([dict get $bottom_of $west] - [dict get $bottom_of $east]) <= $tolerance}] \
      "$west and $east share a shelf"
  }
}

# Pad sides: every port's pad, and every supply pad, on its planned edge
proc planned_edge {name} {
  foreach {pattern edge} {
    rxa_* west txb_* west rxb_* east txa_* east hin_* south hout_* south wrap_* north
    u_pad_*_west west u_pad_*_east east u_pad_*_south south u_pad_*_north north
  } {
    if {[string match $pattern $name]} { return $edge }
  }
  return north
}

proc edge_of {inst die} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set nearest {}
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $best} {
      set nearest $edge
      set best $distance
    }
  }
  return $nearest
}

set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  incr ports
  set pad ""
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad [$iterm getInst] }
  }
  set port [$bterm getName]
  if {$pad eq "" || ![$pad isPlaced] || [edge_of $pad $die] ne [planned_edge $port]} {
    lappend misplaced $port
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_pad_*vdd_* $name] || [string match u_pad_*vss_* $name]} {
    incr ports
    if {[edge_of $inst $die] ne [planned_edge $name]} { lappend misplaced $name }
  }
}
verdict [expr {$ports == 88 && [llength $misplaced] == 0}] \
  "$ports pads, each on its planned edge[expr {[llength $misplaced] ? ": not [join $misplaced {, }]" : ""}]"

# Every supply pin of every cell, macro and pad on a supply net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $floating] == 0}] \
  "every supply pin on its supply net[expr {[llength $floating] ? ": [llength $floating] not, first [lindex $floating 0]" : ""}]"

# No signal wire above Metal5
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getName] ni $routing_layers} { lappend high [$net getName] }
  }
}
verdict [expr {[llength $high] == 0}] "no signal wire above Metal5"

# Scan: every flop is a scan flop, stitched or not
set scan 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
verdict [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain flops without scan"

# Scan chains from the flow's stitching: 8 chains, lengths within 5% of each other, and
# every scan flop of the stitched database on exactly one
set chain_file [input CHECK_CHAINS build/drb_chip/scan_chains.txt]
set lengths [dict create]
set seen [dict create]
set unparsed 0
if {![file readable $chain_file]} {
  verdict 0 "scan chain list $chain_file is readable"
} else {
  set handle [open $chain_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4 || ![string is integer [lindex $line 0]] || ![string is integer [lindex $line 1]]} {
      incr unparsed
      continue
    }
    dict incr lengths [lindex $line 0]
    dict incr seen [lindex $line 2]
  }
  close $handle
  verdict [expr {$unparsed == 0}] "every line of the chain list parsed ($unparsed not)"
  set counts [dict values $lengths]
  verdict [expr {[dict size $lengths] == 8}] "[dict size $lengths] scan chains, 8 planned"
  if {[llength $counts]} {
    set longest [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    verdict [expr {$longest - $shortest <= 0.05 * $longest}] \
      "chain lengths $shortest to $longest within 5%"
  }
  set twice [llength [lsearch -all -not -exact [dict values $seen] 1]]
  verdict [expr {$twice == 0 && [dict size $seen] == $scan}] \
    "[dict size $seen] flops on the chains, $scan scan flops placed, $twice on more than one chain"
}

# Pinout and bond table: the committed table against the one written from the placed pads
proc pad_rows {path} {
  set rows {}
  set handle [open $path]
  set in_pads 0
  set rules 0
  foreach line [split [read $handle] "\n"] {
    if {$line eq "Pads"} { set in_pads 1 }
    if {!$in_pads} continue
    if {[string match ==* $line]} {
      incr rules
      if {$rules == 3} break
      continue
    }
    if {$rules == 2 && [string trim $line] ne ""} { lappend rows [regsub -all { +} [string trim $line] " "] }
  }
  close $handle
  return $rows
}
set table [input CHECK_PINOUT doc/pinout.rst]
set placed_table [input CHECK_PINOUT_PLACED build/drb_chip/3_place_pinout.rst]
if {![file readable $table] || ![file readable $placed_table]} {
  verdict 0 "pinout tables $table and $placed_table are readable"
} else {
  set committed [pad_rows $table]
  set placed [pad_rows $placed_table]
  set differing [llength [lmap a $committed b $placed { if {$a eq $b} continue; set a }]]
  verdict [expr {[llength $committed] == 88 && [llength $placed] == 88 && $differing == 0}] \
    "pinout table of [llength $committed] pads matches the [llength $placed] placed pads ($differing rows differ)"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
