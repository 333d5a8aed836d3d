# Extracted parasitics of a routed database, for the timing sessions that read it. Called
# with DRB_STAGE. Extraction drops the router's patches, so this session writes nothing
# but the SPEF.

source flow/settings.tcl

set stage $::env(DRB_STAGE)
read_db build/drb_chip/$stage.odb
foreach lib $slow_libs { read_liberty $lib }
source flow/setup.tcl

# The platform's rules have one process corner, and both timing corners read it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/drb_chip/$stage.spef
