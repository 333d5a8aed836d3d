# Extraction of a routed database into one SPEF for each timing corner. The kit's OpenRCX
# rules describe nominal wires; the slow corner takes their capacitance 12% high and the fast
# corner 12% low (max and min RC, as the sign-off timing reads them), by the SPEF's
# capacitance unit. Cut resistances are the technology LEF's (Cont 22, Via1 to Via4 20,
# TopVia1 4 and TopVia2 2.2 ohm), which the platform's set_layer_rc replaces by its own.
# Extraction drops the router's patches: write the database before calling this.

proc extract_corners {stage {scales {slow 1.12 fast 0.88}} {folder build/drb_chip}} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set raw $folder/$stage.raw.spef
  write_spef $raw
  foreach {corner scale} $scales {
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $raw > $folder/${stage}_$corner.spef
    if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF" $folder/${stage}_$corner.spef}]} {
      error "rc: no capacitance unit of 1 PF in $raw"
    }
  }
  file delete $raw
}
