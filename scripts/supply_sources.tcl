# IR feed points of the core supply pads, as lines for [power] in signoff/drb_chip.toml.
# Called with DRB_STAGE (final by default).

set stage [expr {[info exists ::env(DRB_STAGE)] ? $::env(DRB_STAGE) : "final"}]
read_db build/drb_chip/$stage.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

proc microns {value} { return [format %.3f [ord::dbu_to_microns $value]] }

# Each point lies on the strap of the pad's net that leaves the pad ring nearest the pad's
# middle, 2 um in from the strap's end at the pad, and halfway across it. On the west and
# east edges pdngen gives the VDD pad itself a VSS strap, so its point is on the next VDD
# strap along the edge.
set inset [ord::microns_to_dbu 2.0]
foreach net_name {VDD VSS} master {sg13g2_IOPadVdd sg13g2_IOPadVss} {
  set net [$block findNet $net_name]
  set points {}
  set pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend pads [list [$inst getName] $inst] }
  }
  foreach entry [lsort -index 0 $pads] {
    set inst [lindex $entry 1]
    set pad [$inst getBBox]
    set west_east [expr {[$pad getDX] > [$pad getDY]}]
    set pad_middle [expr {$west_east ? ([$pad yMin] + [$pad yMax]) / 2 : ([$pad xMin] + [$pad xMax]) / 2}]

    # Straps that reach into the pad's row
    set best {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        if {[[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} continue
        if {$west_east} {
          if {[$box getDX] <= [$box getDY] || [$box xMax] <= [$pad xMin] || [$box xMin] >= [$pad xMax]} continue
          set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pad_middle)}]
        } else {
          if {[$box getDY] <= [$box getDX] || [$box yMax] <= [$pad yMin] || [$box yMin] >= [$pad yMax]} continue
          set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pad_middle)}]
        }
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $box] }
      }
    }
    if {$best eq ""} { error "supply sources: no $net_name strap at [$inst getName]" }
    set box [lindex $best 1]

    # Point at the pad end
    if {$west_east} {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x [expr {[$box xMin] < [$core xMin] ? [$box xMin] + $inset : [$box xMax] - $inset}]
    } else {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[$box yMin] < [$core yMin] ? [$box yMin] + $inset : [$box yMax] - $inset}]
    }
    set layer [[$box getTechLayer] getName]
    puts "# [$inst getName]: $layer strap [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    lappend points "\[\"$layer\", [microns $x], [microns $y]\]"
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
