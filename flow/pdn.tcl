# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring in the free band inside the pads, with a TopMetal1 and TopMetal2 mesh across
# the core. The supply pads feed the core rails that run through every pad cell, and the
# ring takes a strap from each pad on the west and east edges. pdngen makes none on the
# north and south edges, where a strap would meet the pads' rails on its own layer, so the
# supply pads there get their straps below.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 10.0 -spacings 3.0 \
  -core_offsets 15.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supply pins run upright on Metal4 along the whole macro. Metal5 straps cross them
# and reach the TopMetal1 mesh above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# North and south supply pads
# pdngen makes no strap on these edges, so each supply pad there gets one straight strap to
# its own ring. The strap takes the layer of the pad's inner supply shape: TopMetal2 for
# VDD, which crosses over the VSS rail and meets the outer ring on its own layer, and
# TopMetal1 for VSS, whose rail is the inner one and has no TopMetal2 copy. That strap runs
# under the VDD ring and lands on the VSS ring through TopVia2 cuts. Where a strap crosses
# the ring band it is narrowed to clear the other net's mesh stripes by 3 um.
proc pad_strap {inst pin_name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set pad [$inst getBBox]
  if {[$pad yMin] >= [$core yMax]} {
    set inward -1
  } elseif {[$pad yMax] <= [$core yMin]} {
    set inward 1
  } else {
    return
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]

  # Inner supply shape on the highest ring layer
  set pad_middle [expr {([$pad yMin] + [$pad yMax]) / 2}]
  set shape {}
  foreach layer_name {TopMetal2 TopMetal1} {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        set corners {}
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          set point [odb::Point]
          $point setX $x
          $point setY $y
          [$inst getTransform] apply $point
          lappend corners [$point getX] [$point getY]
        }
        lassign $corners ax ay bx by
        set middle [expr {($ay + $by) / 2}]
        if {$inward * ($middle - $pad_middle) > 0} {
          set shape [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
        }
      }
    }
    if {$shape ne ""} break
  }
  if {$shape eq ""} { error "pad strap: [$inst getName] has no inner $pin_name shape on TopMetal1 or TopMetal2" }
  lassign $shape x0 pin_y0 x1 pin_y1
  set layer [$tech findLayer $layer_name]

  # Ring segment of the net on this edge
  set ring {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box getDX] < [$box getDY]} continue
      if {$inward < 0 && [$box yMin] >= [$core yMax] || $inward > 0 && [$box yMax] <= [$core yMin]} {
        set ring [list [$box yMin] [$box yMax]]
      }
    }
  }
  if {$ring eq ""} { error "pad strap: no ring of [$net getName] on the edge of [$inst getName]" }
  lassign $ring ring_y0 ring_y1
  set y0 [expr {min($ring_y0, $pin_y0)}]
  set y1 [expr {max($ring_y1, $pin_y1)}]

  # Clear the other nets' supply shapes on the strap layer
  set clearance [ord::microns_to_dbu 3.0]
  set free [list [list $x0 $x1]]
  foreach other [$block getNets] {
    if {$other eq $net || [$other getSigType] ni {POWER GROUND}} continue
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box yMax] + $clearance <= $y0 || [$box yMin] - $clearance >= $y1} continue
        set cut0 [expr {[$box xMin] - $clearance}]
        set cut1 [expr {[$box xMax] + $clearance}]
        set left {}
        foreach span $free {
          lassign $span a b
          if {$cut1 <= $a || $cut0 >= $b} {
            lappend left $span
            continue
          }
          if {$cut0 > $a} { lappend left [list $a $cut0] }
          if {$cut1 < $b} { lappend left [list $cut1 $b] }
        }
        set free $left
      }
    }
  }
  set widest {}
  foreach span $free {
    if {$widest eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $widest 1] - [lindex $widest 0]} {
      set widest $span
    }
  }
  if {$widest eq ""} { error "pad strap: no room for a strap at [$inst getName]" }
  lassign $widest x0 x1

  # Pieces of at most 28 um, 6 um apart. The kit's deck wants slits in TopMetal wider than
  # 30 um (Slt.c), and 5 um between wide lines on TopMetal2 (TM2.bR).
  set grid [ord::microns_to_dbu 0.005]
  set most [ord::microns_to_dbu 28.0]
  set gap [ord::microns_to_dbu 6.0]
  set pieces [expr {int(ceil(double($x1 - $x0 + $gap) / ($most + $gap)))}]
  set width [expr {($x1 - $x0 - ($pieces - 1) * $gap) / $pieces / $grid * $grid}]
  set swire [odb::dbSWire_create $net ROUTED]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set left [expr {$x0 + $piece * ($width + $gap)}]
    odb::dbSBox_create $swire $layer $left $y0 [expr {$left + $width}] $y1 STRIPE
  }

  # TopVia2 cuts on the kit array pitch where a TopMetal1 strap meets the ring
  set cuts 0
  if {$layer_name eq "TopMetal1"} {
    foreach via [$tech getVias] {
      if {[$via isDefault] && [[$via getBottomLayer] getName] eq "TopMetal1" && \
          [[$via getTopLayer] getName] eq "TopMetal2"} { set cut_via $via }
    }
    set size [[$cut_via getBBox] getDX]
    set half [expr {$size / 2}]
    set pitch [ord::microns_to_dbu 1.96]
    set rows [expr {($ring_y1 - $ring_y0 - $size) / $pitch + 1}]
    set first_y [expr {(($ring_y0 + $ring_y1 - ($rows - 1) * $pitch) / 2) / $grid * $grid}]

    # pdngen's own vias where the mesh stripes meet the ring stay, and no cut comes near them
    set taken {}
    set spacing [ord::microns_to_dbu 1.06]
    foreach other [$net getSWires] {
      if {$other eq $swire} continue
      foreach box [$other getWires] {
        if {![$box isVia]} continue
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $ring_y0 || [$box yMin] > $ring_y1} continue
        lappend taken [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
          [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
      }
    }

    for {set piece 0} {$piece < $pieces} {incr piece} {
      set left [expr {$x0 + $piece * ($width + $gap)}]
      set columns [expr {($width - $size) / $pitch + 1}]
      set first_x [expr {((2 * $left + $width - ($columns - 1) * $pitch) / 2) / $grid * $grid}]
      for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
          set x [expr {$first_x + $column * $pitch}]
          set y [expr {$first_y + $row * $pitch}]
          set clear 1
          foreach area $taken {
            lassign $area a b c d
            if {$x + $half > $a && $x - $half < $c && $y + $half > $b && $y - $half < $d} { set clear 0 }
          }
          if {!$clear} continue
          odb::dbSBox_create $swire $cut_via $x $y STRIPE
          incr cuts
        }
      }
    }
  }
  puts [format "pad strap: %s %s %s %.2f %.2f %.2f %.2f, %d pieces %.3f um wide, %d cuts" [$inst getName] \
    [$net getName] $layer_name [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] \
    [ord::dbu_to_microns $y1] $pieces [ord::dbu_to_microns $width] $cuts]
}

foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { pad_strap $inst vdd }
    sg13g2_IOPadVss { pad_strap $inst vss }
  }
}
