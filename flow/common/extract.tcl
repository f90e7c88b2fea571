# =============================================================================
# extract.tcl
# Parasitics of the routed database for the ECO
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set extract_stage [expr { [info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_2_route" }]
read_db $build/$extract_stage.odb
source $platform_dir/setRC.tcl

# Extraction drops the detailed router's patches from the database, so it
# runs in a session of its own that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$extract_stage.spef
file delete $design.totCap
