# ----------------------------------------------------------------------------
# scan_hold.tcl
# Hold repair of the shift paths
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_cts.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/hold_classes.tcl

# The scan inputs keep their hold checks under the functional SDC, whose
# case analysis holds scan_en low, and the clock-tree stage repairs them
# there. This stage repairs what the shift SDC adds. The shift clocks run
# on the same trees, and before any repair the two modes put the same
# number of endpoints of each class under its margin, give or take two
# (run 38).
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints [file dirname [info script]]/../../constraints/agadir_cpm_shift.sdc placement
sram_hold_guard

report_worst_slack -min
report_tns -min

repair_hold_by_class 10

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_tns -min

write_db $build_dir/4_scan_hold.odb
