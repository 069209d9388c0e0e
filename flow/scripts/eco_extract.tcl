# ----------------------------------------------------------------------------
# eco_extract.tcl
# Routed parasitics ahead of the ECO
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_route.odb

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build_dir/5_eco_in.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/5_eco_in.spef
