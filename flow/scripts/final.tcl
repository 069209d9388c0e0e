# ----------------------------------------------------------------------------
# final.tcl
# Final database, DEF, netlist and parasitics
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_swap.odb

# Cells added by repair after the last connection get their supplies.
global_connect

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Taps and fillers have no function and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/final.spef
