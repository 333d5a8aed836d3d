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
# supply pads there reach the ring only through those rails.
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
