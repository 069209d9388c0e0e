# ----------------------------------------------------------------------------
# report.tcl
# Timing, cells, congestion and layout picture
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set stage     $::env(REPORT_STAGE)
read_db $build_dir/$stage.odb
source [file dirname [info script]]/corners.tcl

# A routed stage is timed in the mode given, one corner a session, on its
# extracted parasitics, with the port budgets that follow the tree.
set routed [info exists ::env(REPORT_MODE)]
if {$routed} {
  set mode   $::env(REPORT_MODE)
  set corner $::env(FLOW_CORNERS)
  set tag    ${stage}_${mode}_$corner
  set ::clock_tree_built 1
  read_constraints [file dirname [info script]]/../../constraints/agadir_cpm_$mode.sdc \
    $build_dir/$stage.spef
} else {
  set mode func
  set tag  $stage
  read_sdc $::env(SDC_FILE)

  set_routing_layers -signal M2-M7 -clock M4-M7
  estimate_parasitics -placement
}

set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
proc dbu {value} { return [ord::dbu_to_microns $value] }

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set scene [expr {$routed ? $corner : "slow"}]
report_checks -path_delay max -scenes $scene -group_path_count 3 \
  -fields {slew cap fanout} -digits 1 > $reports/${tag}_setup_paths.txt
if {$mode eq "func"} {
  report_checks -path_delay max -scenes $scene -path_group accumulate -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $reports/${tag}_accumulate_paths.txt
}
report_checks -path_delay max -scenes $scene -group_path_count 20 -format end \
  > $reports/${tag}_setup_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/${tag}_electrical.txt
check_setup -verbose > $reports/${tag}_check_setup.txt

if {$routed} {
  report_checks -path_delay min -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $reports/${tag}_hold_paths.txt
  report_checks -path_delay min -group_path_count 20 -format end \
    > $reports/${tag}_hold_endpoints.txt
  report_clock_skew -setup -digits 1 > $reports/${tag}_skew.txt
}

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

set cells 0
set flops 0
set gates 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match SDFH* [$master getName]]} { incr flops }
  if {[string match ICG* [$master getName]]} { incr gates }
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]

set summary [open $reports/${tag}_summary.txt w]
puts $summary [format "%-28s %12s" "figure" "value"]
if {$routed} {
  puts $summary [format "%-28s %12s" "mode" $mode]
  puts $summary [format "%-28s %12s" "corner" $corner]
  puts $summary [format "%-28s %12.1f" "hold WNS (ps)" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Hold at the SRAM inputs, repaired to 20 ps, apart from the rest
  set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] \
    -filter "direction == input && lib_pin_name != clk"]
  set sram_hold INF
  foreach pin $sram_inputs {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($sram_hold eq "INF" || $slack < $sram_hold)} { set sram_hold $slack }
  }
  set other_hold INF
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 2000 \
      -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {$cell ne "" && [get_property $cell ref_name] eq "fakeram_256x64"} continue
    set other_hold [get_property $path slack]
    break
  }
  puts $summary [format "%-28s %12s" "hold WNS, SRAM inputs (ps)" [format %.1f $sram_hold]]
  puts $summary [format "%-28s %12s" "hold WNS, other (ps)" \
    [expr {$other_hold eq "INF" ? "none" : [format %.1f $other_hold]}]]
}
puts $summary [format "%-28s %12.1f" "setup WNS, $scene (ps)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %12.1f" "setup TNS, $scene (ps)" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach group [expr {$mode eq "func" ? {accumulate clk ctrl_clk} : {clk ctrl_clk}}] {
  set path [lindex [find_timing_paths -path_delay max -path_group $group] 0]
  if {$path ne ""} {
    puts $summary [format "%-28s %12.1f" "worst slack $group (ps)" [get_property $path slack]]
  }
}
puts $summary [format "%-28s %12d" "standard cells" $cells]
puts $summary [format "%-28s %12d" "scan flops" $flops]
puts $summary [format "%-28s %12d" "clock gates" $gates]
puts $summary [format "%-28s %12.2f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-28s %12.1f" "cell area (um2)" $cell_area]
puts $summary [format "%-28s %12.1f" "macro area (um2)" $macro_area]
puts $summary [format "%-28s %12.2f" "utilization (%)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A global route on the placed cells, kept out of the database, shows where
# the SRAM pins and the broadcast crowd the channels.
if {!$routed} {
  set_global_routing_layer_adjustment M2-M7 0.25
  utl::teeStringBegin
  global_route -allow_congestion -verbose -congestion_report_file $reports/${stage}_congestion.rpt
  set route_log [utl::teeStringEnd]
  set overflow "n/a"
  regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
  puts $summary [format "%-28s %12s" "global route overflow" $overflow]
}
close $summary

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

if {$mode ne "func" || ($routed && $corner ne "slow")} { exit }

set picture $reports/${stage}.png
gui::show "
  gui::fit
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Shape Types/Routing/*} visible false
  save_image -resolution 0.1 $picture
" false
