# -----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed stage's database, in a session of their own
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so a
# stage that goes on to change and route the layout reads the SPEF that this
# session writes instead of extracting for itself.

source flow/common.tcl

set stage $::env(EXTRACT_STAGE)
load_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/$stage.spef
