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

# From the clock tree on, hold is repaired at the fast corner. The kit's fast SRAM view is
# characterised at -55 C, and we take it for the -40 C corner.
set fast_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]

# Typical corner, for power estimates
set typ_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]

# Cells the resizer and placer must leave alone
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan. Synthesis of the frozen RTL (run 3) gives 1.382 mm2 of standard cells with
# 17,009 flops. Scan flops add 14.5 um2 each (sg13g2_sdfrbpq_1 against sg13g2_dfrbpq_1), so
# 1.629 mm2, beside 0.662 mm2 of macros (4 x 784.48 x 118.78 + 3 x 702.83 x 136.97 um2).
# At 53% that needs 4.321 mm2, a square of 2078.7 um. The die adds 107 um of free ring and
# the 320 um pad ring on each side, 2935 um, more than the 2560 um that 24 pads need.
set die_size 2935.0
set io_offset 140.0
set core_side 2078.7

# Pin-edge channels of the macros, and the halo on their other edges
set macro_channel 40.0
set macro_halo 5.0

# Placement
set place_density 0.60

# SRAM read-data pins whose loads lie more than this many um off get a buffer at the pin
set sram_dout_reach 100.0
set sram_dout_buffer sg13g2_buf_4

# SRAM clock pins hang on the nearest leaf of their tree with room, within this many um of
# its driver, else on a buffer of their own beside the macro (flow/cts.tcl)
set sram_clock_reach 150.0
set sram_clock_buffer sg13g2_buf_4

# Scan-in pads drive their chain's first flop through a buffer at the core's edge
set scan_in_buffer sg13g2_buf_4

# Scan
set scan_chain_count 8

# Clock tree. Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters stay
# at 8 sinks.
set cts_cluster_size 8
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# Free tree buffers take the first of these sizes whose output edge at the slow corner, on
# placement parasitics, stays within tree_size_slew (flow/tree_size.tcl). Sign-off allows
# 150 ps at the typical corner, where edges are about two thirds of the slow corner's, and
# routing adds to the estimate.
set tree_size_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_size_slew 0.18
# The host-in tree keeps the tree builder's sizes: its falling-edge capture registers hang
# hin_capture_levels levels up, a step set against those buffers' delays. Sized by its
# edges, run 20 put them 0.63 ns ahead of the tree's mean against sign-off's 0.6.
set tree_size_kept_roots {clk_hin_root}
# Clock gates whose registers arrive more than this many ns before their clock's mean get
# a chain behind the gate (flow/gate_balance.tcl), sized from these steps at the slow corner
# and then from the measured arrival. Liberty's typical corner gives energy for delay of
# about 55 fJ/ns for sg13g2_dlygate4sd3_1, 80 fJ/ns for sg13g2_dlygate4sd1_1 and 140 fJ/ns
# for sg13g2_buf_1, so the chain takes the long delay cells for the bulk, at most two of the
# short ones and at most gate_balance_buffers buffers for the rest. In run 32, with
# buffers only for the rest, 640 sg13g2_buf_1 on the free-tree leaves of clk_core took
# about 2 of the 11.87 mW of idle power.
set gate_balance_slack 0.25
set gate_balance_delay sg13g2_dlygate4sd3_1
set gate_balance_delay_step 0.62
set gate_balance_trim sg13g2_dlygate4sd1_1
set gate_balance_trim_step 0.29
set gate_balance_buffer sg13g2_buf_1
set gate_balance_step 0.09
set gate_balance_buffers 2

# Clock-pin slew at the slow corner above which a long tree net is split. Sign-off allows
# 150 ps at the typical corner, and the slow corner's edges are about 1.6 times slower.
set clock_slew_limit 0.22

# Forwarded-clock data ports, and the delay cells before each of their pads as a start for
# the trim. The trim measures each port in both corners and moves its chain to the middle
# of the window.
set forwarded_ports {txa_ctl txa_data[*] txb_ctl txb_data[*] hout_valid hout_data[*]}
set forward_delay_cells [dict create txa 6 txb 6 hout 6]

# From the clock tree stage to the extracted final layout, the forwarded ports' slow-corner
# setup slack grew by 0.2 to 0.3 ns and their fast-corner hold slack shrank by about 0.1 ns
# (first routed run)
set forward_route_shift [dict create setup 0.2 hold -0.1]

# Tree levels by which the falling-edge host-in capture registers are clocked early, to
# make up the 0.7 ns by which the input pad delays a falling clock edge at the slow corner.
# Since the rising-edge capture registers sit behind a gate (run 21), 4 levels put them
# 0.635 ns ahead of the tree's mean against sign-off's 0.6, and 3 levels 0.515 ns ahead in
# func and 1.209 ns in shift against 1.2 (run 22).
set hin_capture_levels 2

# Layer RC for estimates on global routes, in pF and kOhm per um, fitted to the extraction
# of run 19's routed layout (flow/layer_rc_fit.py: 30,742 nets over 50 um). The platform's
# figures gave Metal5 0.086 fF/um against 0.151 extracted, wires 1.5 to 5.8 times the
# extracted resistance and cuts a tenth of it, so long nets that the router took to Metal4
# and Metal5 looked up to twice as fast at global route as routed. Capacitance takes the
# corners' extraction scales (flow/rc.tcl).
set estimate_layer_caps {Metal2 1.503e-4 Metal3 1.593e-4 Metal4 1.565e-4 Metal5 1.509e-4}
set estimate_wire_res 4.4e-4
set estimate_cut_res 0.020
set estimate_corner_scales [dict create slow 1.12 typ 1.0 fast 0.88]

# Timing repair
set setup_margin 0.05
set hold_margin 0.05
set repair_margin 20

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
