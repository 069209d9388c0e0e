# ----------------------------------------------------------------------------
# eco_extract.tcl
# Routed parasitics ahead of the ECO
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_route.odb

# The SRAM clock buffers and nets took their names from the macros' escaped
# names, backslashes included, which OpenSTA's SPEF reader refuses.
set block [ord::get_db_block]
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string match *_sram_macro_clock* $name] && [string first "\\" $name] >= 0} {
    $object rename [string map {"\\" ""} $name]
  }
}

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build_dir/5_eco_in.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/5_eco_in.spef
