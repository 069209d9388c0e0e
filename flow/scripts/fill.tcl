# ----------------------------------------------------------------------------
# fill.tcl
# Filler cells on the routed database
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_2_droute.odb

# Plain fillers only, since decaps added after routing can break spacing to
# the wires above them. Each threshold voltage has its own implant, so a
# gap takes fillers of its neighbours' flavour.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} { lappend fillers [$master getName] }
  }
}
utl::report "fill: [join $fillers { }]"
filler_placement $fillers
check_placement

global_connect

write_db $build_dir/5_route.odb
