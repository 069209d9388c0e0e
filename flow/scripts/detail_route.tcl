# ----------------------------------------------------------------------------
# detail_route.tcl
# Detailed route
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_1_grt.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set report [open $reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
utl::report "route: $violations violations after detailed routing"

write_db $build_dir/5_2_droute.odb
