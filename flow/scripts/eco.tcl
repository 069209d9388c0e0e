# ----------------------------------------------------------------------------
# eco.tcl
# Route ECO: hold buffers and setup swaps on the routed block
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set out_db    [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build_dir/5_eco.odb"}]
read_db $build_dir/5_eco_in.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1

# Parasitics extracted from the same database by eco_extract.tcl. The SRAM
# inputs are repaired 10 ps above the other endpoints, as in the final
# views, not with the wider guard of the repairs before routing.
read_constraints $::env(SDC_FILE) $build_dir/5_eco_in.spef
set sram_hold_extra 10
sram_hold_guard

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# The last setup misses are mended by moving the logic cells of each failing
# path to SLVT. A flavour has the same footprint and pins as the others, so
# the routing stays as it is and the extracted wires stay valid.
set margin 2.0
set swapped {}
for {set round 0} {$round < 40} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
    -group_path_count 1] 0]
  set slack [get_property $path slack]
  if {$slack >= $margin} break

  set changed 0
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
    if {[regexp {^(SDF|DFF|ICG|BUF.*_clk)} $master]} continue
    if {[lsearch -exact $swapped [$inst getName]] >= 0} continue
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${stem}SL] 0]
    lappend swapped [$inst getName]
    incr changed
  }
  utl::report [format "eco: round %d, slack %.1f ps, %d cells to SLVT" $round $slack $changed]
  if {!$changed} break
}

# ----------------------------------------------------------------------------
# Slew and hold buffers
# ----------------------------------------------------------------------------

# Routed wires came out faster than the global route's estimate, and scan
# inputs and a few data pins missed hold at the fast corner. Buffers go in
# on the routed database, and the block is then routed again (see Routing).
set block [ord::get_db_block]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} { lappend fillers [$master getName] }
}
set fillers [lsort -unique $fillers]
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Sign-off found ten Kalman pins over the slew limit on extracted wires.
repair_design -slew_margin 10 -cap_margin 10

# Hold is repaired on the extracted wires with a 14 ps margin, and the SRAM
# inputs with 24 ps (sram_hold_guard), so that 10 and 20 ps stand in the
# final views: the route below replaces every wire, and in run 18 that took
# 2.3 ps from the SRAM inputs and 2.6 ps from the other endpoints. Only the
# endpoints that the repairs before routing left under those figures take
# buffers. The scan inputs keep an unconditional hold check in the Liberty
# with scan_en low, and the shift mode runs on the same trees with every
# port's minimum delay at 0, so this one pass serves both modes. A cap of
# 2% stopped the stage on another machine's route (RSZ-0060 after 2,061
# buffers).
set hold_margin 14
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -max_utilization 75

# ----------------------------------------------------------------------------
# Legal placement of the new cells
# ----------------------------------------------------------------------------

# Only new and resized cells may move, so that the cells that the repair
# timed on extracted wires stay where they were. Each new cell keeps one
# site free on both sides, so that no pin of an untouched cell loses its
# access point to a new neighbour.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    continue
  }
  lappend changed $inst
  if {![dict exists $before $name]} {
    set_placement_padding -instances [get_cells $name] -left 1 -right 1
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set_placement_padding -global -left 0 -right 0
check_placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# global_route -end_incremental writes a guide for every net, and the
# detailed router routes every net that has one, whatever wire it has: in
# run 18 the ECO's route was a whole route of the block (750,000 wires in
# track assignment, 32,132 markers after the first iteration, like the
# detailed-route stage). A net without a guide loses its wire instead
# (run 19). So every net is routed again here, from its guide and without
# its old wire. With the old wires in place the router stopped on DRT-1231
# in runs 17 and 18, each time at a pin of a net that kept its old wire
# (run 18: SE of engine/refit/word[8].value[12], net net14725), and it
# routed the block once the wire of that one net was gone (run 19).
# Routing only the changed nets, with every other routed net held as special
# wiring in a scratch design, left 30 markers against the held wires after
# ten iterations at 38 GB (run 21, commit 75c11e7), so it is not used.
set touched [dict create]
set clocks {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK"} { lappend clocks [$net getName] }
    dict set touched [$net getName] $net
  }
}
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr wires }
}
utl::report "eco: [llength $changed] cells new or resized on [dict size $touched] nets,\
  [llength [lsort -unique $clocks]] of them clock nets; $wires wires taken off for the route"
global_route -end_incremental

file delete -force $build_dir/reports/5_eco_drc.rpt
detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -verbose 1

filler_placement $fillers
check_placement
global_connect

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::report [format "eco: %d cells swapped, setup WNS %.1f ps, hold WNS %.1f ps" \
  [llength $swapped] $setup $hold]
set block [ord::get_db_block]
foreach name $swapped {
  set master [[[$block findInst $name] getMaster] getName]
  utl::report "eco: $name to $master"
}
# The estimate covers the new nets only until extraction, so a miss left
# here is reported and judged on the final views.
if {$setup < 0 || $hold < 0} {
  utl::warn FLW 601 "timing missed after the ECO on estimated new wires"
}

write_db $out_db
