# Hold in shift mode
# In shift every domain runs on clk_core, but through its own tree behind its own mux, and
# the kit's scan flops keep their data-pin checks with the scan enable high. So the paths
# into synchronizers and FIFO pointers from other domains, which are asynchronous in the
# functional modes, have hold to meet in shift. The flow's own mode keeps the muxes on
# their functional clocks, so these paths are repaired here with the shift constraints.

source flow/settings.tcl

read_db build/drb_chip/5_2_cts_trim.odb
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
source flow/setup.tcl

set drb_mode shift
set ::clock_tree_built 1
read_sdc constraints/drb_chip.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
report_worst_slack -min

write_db build/drb_chip/5_cts.odb
