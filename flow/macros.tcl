# Macro shelves. Every signal pin of these SRAMs lies on one long edge, at the bottom in
# R0. Pins face the logic they serve: R0 and MY put them south, MX and R180 north. The east
# macros mirror the west ones, and none is turned by 90 degrees, so their supply pins stay
# upright on Metal4 under the Metal5 straps.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set site_width 0.48
set row_height 3.78

# The database keeps the flattened names with escaped dividers
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\/ /} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc snap {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

set single_port RM_IHPSG13_1P_256x64_c2_bm_bist
set two_port RM_IHPSG13_2P_256x32_c2_bm_bist
set single_port_height [ord::dbu_to_microns [[[ord::get_db] findMaster $single_port] getHeight]]
set two_port_height [ord::dbu_to_microns [[[ord::get_db] findMaster $two_port] getHeight]]

# Shelf heights from the south core edge. The host band holds the host port and the
# queues' 40 um pin channel. The middle band holds both link sides and the switch, about
# three quarters of the logic. The filter band takes what is left under the sequence table.
set host_band 160.0
set middle_band 1250.0
set queue_y $core_y0
set reorder_y [expr {$queue_y + $two_port_height + $host_band}]
set retransmit_y [expr {$reorder_y + $single_port_height + $middle_band}]
set table_y [expr {$core_y1 - $two_port_height}]

# role {master pattern side y orientation}
set shelves [list \
  ring_a_reorder    [list $single_port *u_west/u_reorder/*    west $reorder_y    MX] \
  ring_b_retransmit [list $single_port *u_west/u_retransmit/* west $retransmit_y R0] \
  ring_b_reorder    [list $single_port *u_east/u_reorder/*    east $reorder_y    R180] \
  ring_a_retransmit [list $single_port *u_east/u_retransmit/* east $retransmit_y MY] \
  sequence_table    [list $two_port    *u_filter/*            east $table_y      R0] \
  host_in_queue     [list $two_port    *u_host/*hin*          west $queue_y      MX] \
  host_out_queue    [list $two_port    *u_host/*hout*         east $queue_y      R180]]

foreach {role shelf} $shelves {
  lassign $shelf master pattern side y orientation
  set inst [find_macro $master $pattern]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  if {$side eq "west"} {
    set x $core_x0
  } else {
    set x [snap [expr {$core_x1 - $width}] $site_width $core_x0]
  }
  set y [snap $y $row_height $core_y0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  # Soft blockage over the pin-edge channel keeps the placer out while leaving room for
  # the hold buffers that the address, data and mask inputs need
  if {$orientation in {R0 MY}} {
    set channel [list $x [expr {$y - $macro_channel}] [expr {$x + $width}] $y]
  } else {
    set channel [list $x [expr {$y + $height}] [expr {$x + $width}] [expr {$y + $height + $macro_channel}]]
  }
  set box [lmap value $channel {ord::microns_to_dbu $value}]
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
  puts [format "%-18s %-45s %-4s %8.2f %8.2f" $role [$inst getName] $orientation $x $y]
}

# Rows under the macros and their halo are removed
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
