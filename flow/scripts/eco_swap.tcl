# ----------------------------------------------------------------------------
# eco_swap.tcl
# Swap-only setup round on the repaired database
# ----------------------------------------------------------------------------

# The routing repair after the ECO reroutes nets, which moves setup by a
# few picoseconds. This round moves the logic cells of each path under the
# margin to SLVT. A flavour has the same footprint and pin shapes as the
# others, so no wire changes and the extracted parasitics stay valid.
#
# Each phase is a session of its own. Extraction drops the router's patches
# from the database that it reads, and once replace_cell has changed the
# netlist, the session's timing is not used again (it read a miss of 1.2 ns
# on a database whose fresh load meets setup). The timing phases load one
# corner each, as sign-off does, so that the port budgets count from the
# register that sign-off takes.
#
# ECO_SWAP_PHASE=extract  parasitics of the repaired database
# ECO_SWAP_PHASE=swap     slow corner: swaps on every setup path under the
#                         margin, written to 5_eco_swap_trial.odb
# ECO_SWAP_PHASE=guard    fast corner: every swap on a hold path under the
#                         guard after all the swaps is undone, written to
#                         5_eco_swap.odb
# ECO_SWAP_PHASE=check    the result at the corner of FLOW_CORNERS

set build_dir $::env(BUILD_DIR)
set phase     $::env(ECO_SWAP_PHASE)
set databases {extract 5_eco_repair swap 5_eco_repair guard 5_eco_swap_trial check 5_eco_swap}
if {![dict exists $databases $phase]} {
  utl::error FLW 801 "ECO_SWAP_PHASE is '$phase', not extract, swap, guard or check"
}
read_db $build_dir/[dict get $databases $phase].odb

if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $build_dir/5_eco_swap_in.spef
  exit
}

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $build_dir/5_eco_swap_in.spef

set block [ord::get_db_block]
set swap_list $build_dir/reports/5_eco_swap_list.txt
file mkdir $build_dir/reports

set setup_margin 5.0
set hold_guard   20.0

proc slvt_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master] && ![regexp {^(FILLER|TAPCELL|DECAP)} $master]} { incr count }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Swaps at the slow corner
# ----------------------------------------------------------------------------

# Setup is repaired to a margin of 5 ps at SS, in one pass over every path
# under it. Flops, clock gates, latches and clock buffers keep their flavour.
if {$phase eq "swap"} {
  if {$::flow_corners ne "slow"} { utl::error FLW 803 "the swap phase runs at the slow corner alone" }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set paths [find_timing_paths -path_delay max -sort_by_slack \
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
      dict set candidates [$inst getName] [list $master ${stem}SL]
    }
  }

  set before [slvt_count $block]
  set handle [open $swap_list w]
  dict for {name masters} $candidates {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $masters 1]] 0]
    puts $handle "$name [lindex $masters 0] [lindex $masters 1]"
  }
  close $handle
  utl::report [format "eco_swap: setup WNS %.1f ps at SS, %d paths under %.0f ps, %d cells to SLVT" \
    $setup [llength $paths] $setup_margin [dict size $candidates]]
  utl::report "eco_swap: SLVT cells $before before the swaps, [slvt_count $block] after"
  write_db $build_dir/5_eco_swap_trial.odb
  exit
}

# ----------------------------------------------------------------------------
# Hold guard at the fast corner
# ----------------------------------------------------------------------------

# Hold is judged per path with every swap in place: a swapped cell on any
# hold path under the guard goes back to its flavour. Every figure is read
# before the first undo, and an undo only slows a path down.
set swaps {}
set handle [open $swap_list]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line ne ""} { lappend swaps $line }
}
close $handle

if {$phase eq "guard"} {
  if {$::flow_corners ne "fast"} { utl::error FLW 804 "the guard phase runs at the fast corner alone" }
  set undo {}
  foreach swap $swaps {
    lassign $swap name old new
    foreach out [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $out slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $hold_guard} {
        lappend undo [list $name $old $slack]
        break
      }
    }
  }
  foreach entry $undo {
    lassign $entry name old slack
    replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
    utl::report [format "eco_swap: %s back to %s, hold %.1f ps through it" $name $old $slack]
  }
  utl::report "eco_swap: [llength $swaps] swaps, [llength $undo] undone by the hold guard,\
    SLVT cells [slvt_count $block]"
  write_db $build_dir/5_eco_swap.odb
  exit
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set corner $::flow_corners
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::report [format "eco_swap: after the swaps at %s, setup WNS %.1f ps, hold WNS %.1f ps, SLVT cells %d" \
  $corner $setup $hold [slvt_count $block]]
report_checks -path_delay max -group_path_count 20 -format end \
  > $build_dir/reports/5_eco_swap_setup_endpoints_$corner.txt
report_checks -path_delay min -group_path_count 20 -format end \
  > $build_dir/reports/5_eco_swap_hold_endpoints_$corner.txt

if {$corner eq "fast"} {
  foreach swap $swaps {
    lassign $swap name old new
    if {[[[$block findInst $name] getMaster] getName] ne $new} continue
    foreach out [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $out slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $hold_guard} {
        utl::error FLW 805 [format "eco_swap: hold %.1f ps through swapped %s" $slack $name]
      }
    }
  }
}

# Sign-off judges the final views; a miss here is reported, not hidden.
if {$setup < 0 || $hold < 0} {
  utl::warn FLW 802 [format "eco_swap: timing missed after the swaps at %s, setup %.1f ps, hold %.1f ps" \
    $corner $setup $hold]
}
