include = ["signoff/drb_chip.limits.toml", "signoff/drb_chip.crossings.toml"]
design = "design.json"

# Power run: the workload's window at the typical corner by default; the idle-power check
# runs the idle window, and the results page both windows at the slow and fast corners too
[vars]
power_run = "test=workload"
power_from = "window_start_ns"
power_to = "window_end_ns"
power_corner = "typ_1p20V_25C"

# A full run on this die takes over an hour in the decks alone
patience = 3

[files]
synth = "build/drb_chip/1_synth.v"
odb = "build/drb_chip/final.odb"
gds = "build/drb_chip/final.gds"

# Modes, func first as the main one

[[mode]]
name = "func"
sdc = ["constraints/drb_chip.sdc"]
vars = { drb_mode = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/drb_chip.sdc"]
vars = { drb_mode = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/drb_chip.sdc"]
vars = { drb_mode = "shift" }

# Pad views at each locked corner

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Kit SRAMs. The single-port one has a bench model that can carry stuck cells for the MBIST run.

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/drb_sram_1p_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan, stitched after placement

[[inserted]]
hold = { scan_en = 0 }
ports = ["hin_data", "hout_data"]
reason = "scan chains are stitched after placement: every flop's scan enable and scan data pins take their nets only in the layout, the chains start on the hin_data pads, and their ends replace the constant on the hout_data scan-out muxes"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; each opens while its launching clock is low"

# Scan pins in shift, as the tester drives and strobes them against clk_core at its pin

[[timing.port]]
name = ["hin_data"]
modes = ["shift"]
input_ns = [8.0, 14.0]

[[timing.port]]
name = ["hout_data"]
modes = ["shift"]
output_ns = [4.0, 6.0]

# Output pads drive the 10 pF board load

[[timing.macro_pin]]
name = ["u_pad_txa_*/pad", "u_pad_txb_*/pad", "u_pad_hout_*/pad", "u_pad_fault_irq/pad",
        "u_pad_wrap_west/pad", "u_pad_wrap_east/pad", "u_pad_spi_miso/pad"]
reason = "10 pF board load: no kit output pad is rated above 2.6 pF at the slow corner, but the tables of sg13g2_IOPadOut30mA reach 30 pF"

# Supply feeds: one point for each of the eight core supply pads, on the outer end of the
# strap that joins the pad to the core ring, in the order east, north, south, west. They are
# printed by scripts/supply_sources.tcl from the database and move with the pad ring.

[power]
workload = "$power_run"
corner = "$power_corner"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [["TopMetal2", 2653.000, 944.995], ["TopMetal2", 1977.997, 2651.500],
               ["TopMetal2", 2317.997, 283.500], ["TopMetal2", 282.000, 944.995]]
sources.VSS = [["TopMetal2", 2633.000, 971.655], ["TopMetal1", 2061.870, 2633.000],
               ["TopMetal1", 2420.160, 302.000], ["TopMetal2", 302.000, 971.655]]

# MBIST of all seven macros in one run, from the bench's test=mbist

[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# Assertion bench: the main bench's runs with monitors bound inside the design, which the main bench may not
# do. The sign-off counts it for coverage and mutants, but not at a release.
[[extra_bench]]
top = "drb_chip_tb"
files = ["tb/drb_tb_pkg.sv", "tb/drb_tb_neighbor.sv", "tb/drb_tb_host.sv", "tb/drb_chip_tb.sv",
         "tb/drb_tb_gate_monitor.sv", "tb/drb_tb_queue_monitor.sv"]
plusargs = ["+test=workload", "+test=idle"]
