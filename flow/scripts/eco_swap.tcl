# ----------------------------------------------------------------------------
# eco_swap.tcl
# Swap-only setup round on the repaired database
# ----------------------------------------------------------------------------

# The routing repair after the ECO reroutes nets and takes the non-default
# rule off some clock nets, which moves setup by a few picoseconds. This
# round times the repaired database on its own extracted parasitics and
# moves the logic cells of each path under the margin to SLVT. A flavour
# has the same footprint and pin shapes as the others, so no wire changes
# and the extracted parasitics stay valid.
#
# ECO_SWAP_PHASE=extract  writes the parasitics in a session of its own,
#                         since extraction drops the router's patches from
#                         the database that it reads
# ECO_SWAP_PHASE=swap     makes the swaps and writes 5_eco_swap.odb
# ECO_SWAP_PHASE=check    times 5_eco_swap.odb afresh on the same parasitics

set build_dir $::env(BUILD_DIR)
set phase     $::env(ECO_SWAP_PHASE)
if {$phase ni {extract swap check}} {
  utl::error FLW 801 "ECO_SWAP_PHASE is '$phase', not extract, swap or check"
}
read_db $build_dir/[expr {$phase eq "check" ? "5_eco_swap.odb" : "5_eco_repair.odb"}]

if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $build_dir/5_eco_swap_in.spef
  exit
}

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner slow $build_dir/5_eco_swap_in.spef
read_spef -corner fast $build_dir/5_eco_swap_in.spef

set block [ord::get_db_block]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::report [format "eco_swap: %s, setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {$phase eq "check" ? "after the swaps" : "before the swaps"}] $setup $hold]

if {$phase eq "check"} {
  file mkdir $build_dir/reports
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end \
    > $build_dir/reports/5_eco_swap_setup_endpoints.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end \
    > $build_dir/reports/5_eco_swap_hold_endpoints.txt
  # Sign-off judges the final views; a miss here is reported, not hidden.
  if {$setup < 0 || $hold < 0} {
    utl::warn FLW 802 [format "eco_swap: timing missed after the swaps, setup %.1f ps, hold %.1f ps" \
      $setup $hold]
  }
  exit
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Setup is repaired to a margin of 5 ps at SS, in one pass over every path
# under it. A cell is swapped only if every hold path through its output
# keeps 20 ps, so that the faster flavour cannot open a hold miss; flops,
# clock gates and clock buffers keep their flavour. Every figure is read
# before the first swap: once replace_cell has changed the netlist, this
# session's timing is not used (it read a miss of 1.2 ns on a database whose
# fresh load meets setup), and the check phase judges the result in a
# session of its own.
set setup_margin 5.0
set hold_guard   20.0
set paths [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
  -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin]

set candidates [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
    if {[regexp {^(SDF|DFF|ICG|DLL)} $master]} continue
    dict set candidates [$inst getName] $stem
  }
}

set accepted [dict create]
set refused {}
dict for {name stem} $candidates {
  set guard_ok 1
  foreach out [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set out_slack [get_property $out slack_min]
    if {$out_slack eq "" || $out_slack eq "INF"} continue
    if {$out_slack < $hold_guard} { set guard_ok 0 }
  }
  if {$guard_ok} { dict set accepted $name $stem } else { lappend refused $name }
}

dict for {name stem} $accepted {
  replace_cell [get_cells $name] [lindex [get_lib_cells */${stem}SL] 0]
}
utl::report [format "eco_swap: %d paths under %.0f ps, %d cells to SLVT, %d kept by the hold guard" \
  [llength $paths] $setup_margin [dict size $accepted] [llength $refused]]
foreach name [dict keys $accepted] {
  utl::report "eco_swap: $name to [[[$block findInst $name] getMaster] getName]"
}
foreach name $refused {
  utl::report "eco_swap: $name kept, hold through it under $hold_guard ps"
}

write_db $build_dir/5_eco_swap.odb
