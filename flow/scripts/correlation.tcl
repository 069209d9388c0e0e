# ----------------------------------------------------------------------------
# correlation.tcl
# Endpoint slacks on estimated or extracted wires
# ----------------------------------------------------------------------------

# CORRELATION_SOURCE=estimate   5_1_grt.odb on the global-route estimate,
#                               with the layer values of CORRELATION_RC
# CORRELATION_SOURCE=extracted  5_route.odb on 5_swap_in.spef, before any swap
# CORRELATION_SOURCE=placement  CORRELATION_DB on the placement estimate, as
#                               the clock-tree and scan-hold stages see it
# FLOW_CORNERS=fast gives hold, slow gives setup and pin slews.

set build_dir $::env(BUILD_DIR)
set source    $::env(CORRELATION_SOURCE)
set mode      $::env(CORRELATION_MODE)
set out       $::env(CORRELATION_OUT)
set sdc       [file dirname [info script]]/../../constraints/agadir_cpm_$mode.sdc

if {$source eq "placement"} {
  read_db $::env(CORRELATION_DB)
} else {
  read_db $build_dir/[dict get {estimate 5_1_grt extracted 5_route} $source].odb
}
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/hold_classes.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
switch $source {
  estimate {
    layer_rc $::env(CORRELATION_RC)
    read_constraints $sdc global_routing
  }
  placement {
    set_wire_rc -clock -layer M5
    read_constraints $sdc placement
  }
  default { read_constraints $sdc $build_dir/5_swap_in.spef }
}

# Endpoints within 150 ps of failing
set corner $::flow_corners
set min_max [dict get {fast min slow max} $corner]
set paths [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 400000 \
  -endpoint_path_count 1 -slack_max 150]
set handle [open $out w]
foreach path $paths {
  set pin [get_property $path endpoint]
  puts $handle [format "%s\t%s\t%.3f" [get_full_name $pin] [pin_class $pin] [get_property $path slack]]
}
close $handle
if {![llength $paths]} { utl::error FLW 901 "no endpoint within 150 ps at $corner" }

# Input pin slews over 40 ps at SS
if {$corner eq "slow"} {
  set handle [open $out.slew w]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 40} { puts $handle [format "%s\t%.2f" [get_full_name $pin] $slew] }
  }
  close $handle
}
utl::report "correlation: $source $mode $corner, [llength $paths] endpoints"
