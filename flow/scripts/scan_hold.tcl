# ----------------------------------------------------------------------------
# scan_hold.tcl
# Hold repair of the shift paths
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_cts.odb
source [file dirname [info script]]/corners.tcl

# The functional SDC holds scan_en low, which leaves the scan inputs
# untimed, so the chains get their hold repair here against the shift
# SDC. The shift clocks run on the same trees, and only scan input pins
# and SRAM pins can take buffers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints [file dirname [info script]]/../../constraints/agadir_cpm_shift.sdc placement
sram_hold_guard

report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 10 -max_utilization 75

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_tns -min

write_db $build_dir/4_scan_hold.odb
