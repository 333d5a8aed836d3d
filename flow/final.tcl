source flow/settings.tcl

read_db build/drb_chip/7_eco.odb
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
source flow/setup.tcl

# Fill cells
# Decap cells break Metal1 spacing on this kit, so the gaps get plain fill only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Signal ports on Metal5
# Sign-off allows no signal net, ports included, above Metal5, and the bond pads put the
# port pins on TopMetal2. A bond pad carries every metal from Metal2 up, so each signal
# port's pin moves to Metal5 in the same place.
set block [ord::get_db_block]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    set rects {}
    foreach box [$bpin getBoxes] {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach rect $rects { odb::dbBox_create $bpin $metal5 {*}$rect }
    $bpin setPlacementStatus FIRM
  }
}

# Extraction drops the router's patches, so the database and the DEF are written first
write_db build/drb_chip/final.odb
write_def build/drb_chip/final.def
write_verilog -remove_cells $fill_cells build/drb_chip/final.v

# Timing on extracted parasitics
set drb_mode flow
set ::clock_tree_built 1
read_sdc constraints/drb_chip.sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl
extract_corners final
foreach corner {slow fast} { read_spef -corner $corner build/drb_chip/final_$corner.spef }

report_utilization_figures final
set stage final
source flow/timing_report.tcl
