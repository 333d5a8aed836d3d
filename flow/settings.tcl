# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $platform_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]

# The flow times the slow corner only. The SRAM views come from the kit, because the
# platform's copies give the read data's capacitance limit in farads.
set slow_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# Cells the resizer and placer must leave alone
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan
set die_size 3080.0
set io_offset 140.0

# Synthesis of the full RTL gives 1.668 mm2 of standard cells with 20,053 flops. Scan flops
# add 14.5 um2 each (sg13g2_sdfrbpq_1 against sg13g2_dfrbpq_1), so 1.960 mm2, beside
# 0.662 mm2 of macros (4 x 784.48 x 118.78 + 3 x 702.83 x 136.97 um2). At 53% that needs
# 4.945 mm2, a square of 2224 um, which the site grid makes 2224.8 um. The die adds 107 um
# of free ring and the 320 um pad ring on each side, so the core, not the pads, sets it.
set core_side 2224.8

# Pin-edge channels of the macros, and the halo on their other edges
set macro_channel 40.0
set macro_halo 5.0

# Placement
set place_density 0.60

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
