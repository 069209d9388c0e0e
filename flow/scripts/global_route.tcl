# ----------------------------------------------------------------------------
# global_route.tcl
# Global route and repair on routed wires
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_scan_hold.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/hold_classes.tcl
set reports $build_dir/reports
file mkdir $reports

# Three quarters of the detailed router's first markers lay on M2, where
# the cell pins are reached, with M2 the most used layer here. Half of
# M2 is kept back for pin access, and the upper layers take the rest.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4    0.25
set_global_routing_layer_adjustment M5-M7 0.10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

utl::teeStringBegin
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $reports/5_route_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow -1
regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) global_routing
sram_hold_guard
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# Slew at SS came out up to 13% higher on extracted wires than estimated
# here (99th percentile), and wire capacitance up to 10% higher.
repair_design -slew_margin 15 -cap_margin 15

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
set_dont_use *_ASAP7_75t_SL

# Hold is repaired to the final margins by class on the corrected
# estimate, in the functional mode alone. At FF the shift mode differs
# from it at nine scan inputs, each with more slack than in the
# functional mode.
layer_rc hold
estimate_parasitics -global_routing
report_worst_slack -min
repair_hold_by_class 10

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min

# Setup repair moves loads to faster flavours, whose pins take more
# capacitance. In run 25 that put one 70-load select net of the Kalman
# unit at 317.7 ps here and 348 ps on extracted wires, over the 320 ps
# limit, so slew is repaired once more after the timing repairs.
layer_rc setup
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Gate before detailed routing
# ----------------------------------------------------------------------------

# Detailed routing takes most of an hour, so it starts only on a clean
# global route with setup nearly met. Otherwise the stage fails and its
# database is kept for diagnosis.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::report [format "route: overflow %d, setup WNS %.1f ps after global route" \
  $overflow $setup_slack]
write_db $build_dir/5_1_grt.odb
if {$overflow != 0 || $setup_slack < -50.0} {
  utl::error FLW 501 "global route not ready for detailed routing"
}

