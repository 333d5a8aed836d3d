# Extracted parasitics of a routed database, for the timing sessions that read it. Called
# with DRB_STAGE. Extraction drops the router's patches, so this session writes nothing
# but the SPEFs, build/drb_chip/STAGE_slow.spef and STAGE_fast.spef.

source flow/settings.tcl

set stage $::env(DRB_STAGE)
read_db build/drb_chip/$stage.odb
foreach lib $slow_libs { read_liberty $lib }
source flow/setup.tcl

source flow/rc.tcl
extract_corners $stage
