# Hand-off views of the final database, into build/views. Called with DRB_VIEW:
#   abstract  netlists with and without supply pins, LEF abstract, SPEF for each corner
#   liberty   timing model of one corner (DRB_CORNER slow, typ or fast), one session each,
#             because with several corners loaded a generated clock's latency mixes them
#   sdc       the constraints of one mode (DRB_MODE func, mbist or shift)

source flow/settings.tcl

set views build/views
set view $::env(DRB_VIEW)
read_db build/drb_chip/final.odb

if {$view eq "abstract"} {
  foreach lib $slow_libs { read_liberty $lib }
  source flow/setup.tcl
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  write_verilog -remove_cells $fill_cells $views/drb_chip.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/drb_chip_pg.v
  write_abstract_lef -bloat_occupied_layers $views/drb_chip.lef

  # Extraction as sign-off extracts, with its capacitance scale for each corner
  source flow/rc.tcl
  extract_corners drb_chip {slow 1.12 typ 1.0 fast 0.88} $views

} elseif {$view eq "liberty"} {
  set corner $::env(DRB_CORNER)
  set libs [set ${corner}_libs]
  foreach lib $libs { read_liberty $lib }
  source flow/setup.tcl
  read_spef $views/drb_chip_$corner.spef

  # Functional constraints without the board's drivers and loads
  set drb_mode func
  set drb_board 0
  read_sdc constraints/drb_chip.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name drb_chip_$corner -cell_name drb_chip $views/drb_chip_$corner.lib

} elseif {$view eq "sdc"} {
  foreach lib $slow_libs { read_liberty $lib }
  source flow/setup.tcl
  set drb_mode $::env(DRB_MODE)
  read_sdc constraints/drb_chip.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/drb_chip_$drb_mode.sdc

} else {
  error "views: DRB_VIEW is abstract, liberty or sdc, not $view"
}
