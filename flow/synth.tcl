yosys -import

set design drb_chip
set out build/drb_chip
set std_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Pads, SRAMs and kit cells instantiated in the RTL are black boxes from their Liberty
read_liberty -lib $std_lib
read_liberty -lib $io_lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
}

read_slang --top $design --keep-hierarchy -D SYNTHESIS --ignore-assertions {*}$::env(DRB_RTL)
setattr -unset init
hierarchy -check -top $design

# Flatten with '/' so instance names read as hierarchical paths in OpenROAD and the SDC
scratchpad -set flatten.separator /
synth -top $design -flatten -noabc
opt -purge

# Registers are named after the signal they drive, which keeps equivalence points readable
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# Pads and clock gates appear only where the RTL instantiates them, and the mappers also
# leave out the cells that the platform bars
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

dfflibmap -liberty $std_lib {*}$dont_use_args
opt

# ABC maps for delay at the core clock. Its own buffering is left out, because
# repair_design buffers against the placed wires later.
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script flow/abc.script -liberty $std_lib {*}$dont_use_args -constr $constraints -D 7407

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $out/1_synth_check.rpt check
tee -o $out/1_synth_stat.rpt stat -liberty $std_lib -liberty $io_lib \
  -liberty $sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  -liberty $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
