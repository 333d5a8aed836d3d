# Pad ring. Runs are listed bottom to top on the west and east edges and left to right on
# the north and south edges, as place_pad counts them. Pads in a run abut, and a dash
# leaves a 10 um gap for I/O filler. Every supply pad gets a gap on both sides, because
# some of the kit's supply pads break its rules where they abut another pad.

proc bus_pads {name bits} {
  set pads {}
  foreach bit $bits { lappend pads u_pad_${name}_$bit }
  return $pads
}

proc run_length {pads} {
  set length 0.0
  foreach pad $pads {
    set length [expr {$length + ($pad eq "-" ? 10.0 : 80.0)}]
  }
  return $length
}

proc place_run {row start pads} {
  set first [expr {$::io_offset + 180.0}]
  set last [expr {$::die_size - $::io_offset - 180.0}]
  if {$start < $first || $start + [run_length $pads] > $last} {
    error "pad run starting with [lindex $pads 0] does not fit on $row"
  }
  set at $start
  foreach pad $pads {
    if {$pad ne "-"} {
      place_pad -row $row -location $at $pad
      set at [expr {$at + 80.0}]
    } else {
      set at [expr {$at + 10.0}]
    }
  }
}

# IO sites 180 um deep, set in from the die edge by the bond pad and the seal ring
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# West and east: the receive group is centred on the middle band with its clock in the
# middle, the transmit group lies above it toward the retransmit shelf, and the supply pads
# sit below, facing the reorder shelf. The east edge mirrors the west.
set band_centre [expr {($reorder_y + $single_port_height + $retransmit_y) / 2.0}]
foreach {row rx tx side} {IO_WEST rxa txb west IO_EAST rxb txa east} {
  set signals [concat \
    [bus_pads ${rx}_data {0 1 2 3}] u_pad_${rx}_ctl u_pad_${rx}_clk [bus_pads ${rx}_data {4 5 6 7}] \
    [bus_pads ${tx}_data {0 1 2 3}] u_pad_${tx}_ctl u_pad_${tx}_clk [bus_pads ${tx}_data {4 5 6 7}]]

  # On a small die the transmit group would run past the corner, so the whole group moves
  # down until it ends there, and the receive group sits just below the band's centre.
  set last [expr {$die_size - $io_offset - 180.0}]
  set receive_start [expr {min(round($band_centre - 400.0), floor($last - [run_length $signals]))}]
  place_run $row $receive_start $signals
  set supplies [list - u_pad_iovdd_$side - u_pad_iovss_$side - u_pad_vdd_$side - u_pad_vss_$side -]
  place_run $row [expr {$receive_start - [run_length $supplies]}] $supplies
}

# South: the host clocks meet at the middle, facing the gap between the two queues, and the
# supply pads face the queues
set middle [expr {$die_size / 2.0}]
set host_in [concat [bus_pads hin_data {0 1 2 3 4 5 6 7}] u_pad_hin_valid u_pad_hin_clk]
set host_out [concat u_pad_hout_clk u_pad_hout_valid [bus_pads hout_data {0 1 2 3 4 5 6 7}]]
place_run IO_SOUTH [expr {$middle - [run_length $host_in]}] $host_in
place_run IO_SOUTH $middle $host_out
set supplies {- u_pad_iovdd_south - u_pad_iovss_south -}
place_run IO_SOUTH [expr {$middle - [run_length $host_in] - [run_length $supplies]}] $supplies
place_run IO_SOUTH [expr {$middle + [run_length $host_out]}] {- u_pad_vdd_south - u_pad_vss_south -}

# North: clk_core at the middle of the edge, west of the sequence table, with SPI and the
# status pins around it and the supply pads over the sequence table
set control [list u_pad_wrap_west u_pad_fault_irq u_pad_spi_miso u_pad_spi_mosi u_pad_spi_cs_n \
  u_pad_spi_sck u_pad_rst_n u_pad_clk_core u_pad_clk_tx_ref u_pad_test_mode u_pad_scan_en u_pad_wrap_east]
set control_start [expr {$middle - 40.0 - 7 * 80.0}]
place_run IO_NORTH $control_start $control
place_run IO_NORTH [expr {$control_start + [run_length $control] + 100.0}] \
  {- u_pad_vdd_north - u_pad_vss_north - u_pad_iovdd_north - u_pad_iovss_north -}

# Every pad instance must have a place
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isPlaced]} {
    error "pad [$inst getName] has no place"
  }
}

place_corners sg13g2_Corner

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# The pad ring's own rails join by abutment: name their nets first
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# Every pad cell, supply pads too, gets a bond pad outside its outer edge
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}

remove_io_rows
