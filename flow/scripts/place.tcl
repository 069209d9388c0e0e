# ----------------------------------------------------------------------------
# place.tcl
# Electrical and timing repair, then legal placement
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_global_place.odb
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
source [file dirname [info script]]/corners.tcl
read_sdc $::env(SDC_FILE)

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Case analysis holds scan_en constant, which hides its fanout from repair.
# It is lifted here so that the scan enable gets a buffer tree for shift.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The clock is still ideal here, so setup is repaired with a margin that
# stands for the tree and the routed wires still to come. SLVT is offered
# to this repair alone, and tests/flow/slvt_share.tcl holds its share.
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 70
set_dont_use *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $build_dir/3_place.odb
