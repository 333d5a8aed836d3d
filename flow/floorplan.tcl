source flow/settings.tcl

foreach lef $lef_files { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog build/drb_chip/1_synth.v
link_design drb_chip

# Die and core, both square to within a row. The core is centred, on the site grid
# across and on whole rows upright, which also puts the rows on the 0.42 um track grid.
set core_width [expr {0.48 * round($core_side / 0.48)}]
set core_height [expr {3.78 * round($core_side / 3.78)}]
set core_x0 [expr {0.48 * round(($die_size - $core_width) / 2.0 / 0.48)}]
set core_y0 [expr {3.78 * round(($die_size - $core_height) / 2.0 / 3.78)}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

source flow/macros.tcl
source flow/pads.tcl

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/setup.tcl

# Scan flops go in before the grid, because scan_replace fails on a database that has one.
# The chains are stitched by placement later.
scan_replace

source flow/pdn.tcl

report_design_area
report_utilization_figures floorplan

write_db build/drb_chip/2_floorplan.odb
