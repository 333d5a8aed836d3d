include = "signoff/drb_chip.limits.toml"
design = "design.json"

[files]
synth = "build/drb_chip/synth.v"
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

# Kit SRAMs

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Output pads drive the 10 pF board load

[[timing.macro_pin]]
name = ["u_pad_txa_*/pad", "u_pad_txb_*/pad", "u_pad_hout_*/pad", "u_pad_fault_irq/pad",
        "u_pad_wrap_west/pad", "u_pad_wrap_east/pad", "u_pad_spi_miso/pad"]
reason = "10 pF board load: no kit output pad is rated above 2.6 pF at the slow corner, but the tables of sg13g2_IOPadOut30mA reach 30 pF"

# Supply feeds: the outer ends of the core ring's straps at the west and east core supply
# pads, taken from the floorplan. They move with the pad ring.

[power]
sources.VDD = [["TopMetal2", 282.00, 998.00], ["TopMetal2", 2798.00, 998.00]]
sources.VSS = [["TopMetal2", 302.00, 1024.65], ["TopMetal2", 2778.00, 1024.65]]
