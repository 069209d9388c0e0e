# ----------------------------------------------------------------------------
# swap.tcl
# Setup and hold closure by flavour swaps on the routed block
# ----------------------------------------------------------------------------

# A flavour has the same footprint and pin shapes as the others, so a swap
# keeps every wire and the extracted parasitics stay valid. Drivers of nets
# over their slew or capacitance limit move one flavour faster, setup paths
# under the margin move to SLVT, and hold paths under the final margins move
# one flavour slower (SLVT to LVT, LVT to RVT). Each swap is judged per
# path at the other corner once all swaps of its phase are in.
#
# Each phase is a session of its own and reads 5_swap_work.odb, which the
# extract phase starts from SWAP_IN. Extraction drops the router's patches
# from the database that it reads, and once replace_cell has changed the
# netlist, the session's timing is not used again (it read a miss of 1.2 ns
# on a database whose fresh load met setup). The timing phases load one
# corner each, as sign-off does.
#
# SWAP_PHASE=extract     parasitics of SWAP_IN, which becomes the work copy
# SWAP_PHASE=setup       SS: slew and capacitance misses, then every setup
#                        path under the margin to SLVT
# SWAP_PHASE=hold        FF: setup swaps on hold paths under the guard undone,
#                        then the cells of every hold path under its margin
#                        one flavour slower
# SWAP_PHASE=setup_guard SS: every hold swap on a setup path under the guard
#                        undone
# SWAP_PHASE=check       the result at the corner of FLOW_CORNERS

set build_dir $::env(BUILD_DIR)
set phase     $::env(SWAP_PHASE)
set work      $build_dir/5_swap_work.odb
set spef      $build_dir/5_swap_in.spef
set swap_list $build_dir/reports/5_swap_list.txt
file mkdir $build_dir/reports

if {$phase ni {extract setup hold setup_guard check}} {
  utl::error FLW 801 "SWAP_PHASE is '$phase', not extract, setup, hold, setup_guard or check"
}

# A hold phase that changes no cell leaves the database as the phases before
# it found it, so a later setup guard has nothing new to judge and a later
# hold phase would find the same paths: both are skipped before the database
# is read. The extract phase clears the mark.
set settled $build_dir/5_swap_settled
if {$phase in {hold setup_guard} && [file exists $settled]} {
  utl::report "swap: $phase skipped, the last hold phase changed no cell"
  exit
}

if {$phase eq "extract"} {
  file delete $settled
  read_db $build_dir/$::env(SWAP_IN).odb
  write_db $work
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  close [open $swap_list w]
  exit
}

read_db $work
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $spef
set block [ord::get_db_block]

# Final margins at SS and FF, with 1 ps for sign-off's own extraction
set setup_margin     5.0
set setup_guard      2.0
set hold_target      11.0
set sram_hold_target 21.0
set hold_guard       20.0

proc slvt_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master] && ![regexp {^(FILLER|TAPCELL|DECAP)} $master]} { incr count }
  }
  return $count
}

# Each line of the list: phase, cell, old master, new master, and "undone"
# once a guard has taken the swap back.
proc read_swaps {path} {
  set swaps {}
  set handle [open $path]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} { lappend swaps $line }
  }
  close $handle
  return $swaps
}

proc write_swaps {path swaps} {
  set handle [open $path w]
  foreach swap $swaps { puts $handle $swap }
  close $handle
}

proc worst_output_slack {name property} {
  set worst ""
  foreach out [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $out $property]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc sram_pin {pin} {
  if {[get_property $pin is_port]} { return 0 }
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

# Cells of a data path that may change flavour: no port, flop, clock gate,
# latch or cell on a clock net.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set db_pin [sta::sta_to_db_pin $pin]
    set inst [$db_pin getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master]} continue
    if {[regexp {^(SDF|DFF|ICG|DLL)} $master]} continue
    set net [$db_pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    lappend cells [$inst getName]
  }
  return [lsort -unique $cells]
}

set swaps [read_swaps $swap_list]
set corner $::flow_corners

# ----------------------------------------------------------------------------
# Setup swaps at SS
# ----------------------------------------------------------------------------

if {$phase eq "setup"} {
  if {$corner ne "slow"} { utl::error FLW 803 "the setup phase runs at the slow corner alone" }

  # The driver of each net over its slew or capacitance limit moves to a
  # faster flavour.
  set report $build_dir/reports/5_swap_electrical.txt
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set drivers [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)$} $line -> name]} {
      if {[string match *VIOLATED* $line]} { utl::error FLW 807 "unparsed line in $report: $line" }
      continue
    }
    set pin [get_pins $name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
        dict set drivers [$inst getName] [list $master ${stem}L]
      } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
        dict set drivers [$inst getName] [list $master ${stem}SL]
      }
    }
  }
  dict for {name masters} $drivers {
    lassign $masters old new
    replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
    lappend swaps [list slew $name $old $new]
  }
  utl::report "swap: [regexp -all {VIOLATED} [join $lines]] slew and capacitance misses at SS,\
    [dict size $drivers] drivers one flavour faster"

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set paths [find_timing_paths -path_delay max -sort_by_slack \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin]
  set before [slvt_count $block]
  set count 0
  foreach path $paths {
    foreach name [path_cells $path] {
      if {[dict exists $drivers $name]} continue
      set master [[[$block findInst $name] getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */${stem}SL] 0]
      lappend swaps [list setup $name $master ${stem}SL]
      incr count
    }
  }
  write_swaps $swap_list $swaps
  utl::report [format "swap: setup WNS %.1f ps at SS, %d paths under %.0f ps, %d cells to SLVT" \
    $setup [llength $paths] $setup_margin $count]
  utl::report "swap: SLVT cells $before before the setup swaps, [slvt_count $block] after"
  write_db $work
  exit
}

# ----------------------------------------------------------------------------
# Hold swaps at FF
# ----------------------------------------------------------------------------

# A setup swap is undone where hold through the cell falls under the guard.
# Each hold path under its margin then has its cells moved one flavour
# slower, apart from cells that a setup swap still holds and cells whose
# hold swap the setup guard took back. Every figure is
# read before the first swap of the phase.
if {$phase eq "hold"} {
  if {$corner ne "fast"} { utl::error FLW 804 "the hold phase runs at the fast corner alone" }
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

  set undo {}
  set kept_setup {}
  set refused {}
  foreach swap $swaps {
    lassign $swap kind name old new state
    if {$kind eq "hold" && $state eq "undone"} { lappend refused $name }
    if {$kind eq "slew"} { lappend refused $name }
    if {$kind ne "setup" || $state eq "undone"} continue
    set slack [worst_output_slack $name slack_min]
    if {$slack ne "" && $slack < $hold_guard} {
      lappend undo $name
    } else {
      lappend kept_setup $name
    }
  }

  set slower [dict create]
  set short 0
  foreach path [find_timing_paths -path_delay min -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $sram_hold_target] {
    set endpoint [get_property $path endpoint]
    set target [expr {[sram_pin $endpoint] ? $sram_hold_target : $hold_target}]
    if {[get_property $path slack] >= $target} continue
    incr short
    foreach name [path_cells $path] {
      if {$name in $kept_setup || $name in $refused} continue
      set master [[[$block findInst $name] getMaster] getName]
      if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} {
        dict set slower $name [list $master ${stem}L]
      } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
        dict set slower $name [list $master ${stem}R]
      }
    }
  }

  set updated {}
  foreach swap $swaps {
    lassign $swap kind name old new state
    if {$kind eq "setup" && $name in $undo && $state ne "undone"} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
      lappend updated [list $kind $name $old $new undone]
    } else {
      lappend updated $swap
    }
  }
  dict for {name masters} $slower {
    lassign $masters old new
    replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
    lappend updated [list hold $name $old $new]
  }
  write_swaps $swap_list $updated
  utl::report [format "swap: hold WNS %.1f ps at FF, %d endpoints under their margins,\
    %d setup swaps undone, %d cells one flavour slower" $hold $short [llength $undo] [dict size $slower]]
  if {[llength $undo] == 0 && [dict size $slower] == 0} {
    close [open $settled w]
    exit
  }
  write_db $work
  exit
}

# ----------------------------------------------------------------------------
# Setup guard at SS
# ----------------------------------------------------------------------------

# A hold swap is undone where setup through the cell falls under the guard.
if {$phase eq "setup_guard"} {
  if {$corner ne "slow"} { utl::error FLW 805 "the setup guard runs at the slow corner alone" }
  set undo {}
  foreach swap $swaps {
    lassign $swap kind name old new state
    if {$kind ne "hold" || $state eq "undone"} continue
    if {[[[$block findInst $name] getMaster] getName] ne $new} continue
    set slack [worst_output_slack $name slack_max]
    if {$slack ne "" && $slack < $setup_guard} { lappend undo $name }
  }
  set updated {}
  foreach swap $swaps {
    lassign $swap kind name old new state
    if {$kind eq "hold" && $name in $undo && $state ne "undone" &&
        [[[$block findInst $name] getMaster] getName] eq $new} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
      lappend updated [list $kind $name $old $new undone]
    } else {
      lappend updated $swap
    }
  }
  write_swaps $swap_list $updated
  utl::report "swap: [llength $undo] hold swaps undone by the setup guard"
  write_db $work
  exit
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set counts [dict create]
foreach swap $swaps {
  lassign $swap kind name old new state
  dict incr counts "$kind[expr {$state eq "undone" ? " undone" : ""}]"
}
utl::report [format "swap: at %s, setup WNS %.1f ps, hold WNS %.1f ps, SLVT cells %d, swaps %s" \
  $corner $setup $hold [slvt_count $block] $counts]
report_checks -path_delay max -group_path_count 20 -format end \
  > $build_dir/reports/5_swap_setup_endpoints_$corner.txt
report_checks -path_delay min -group_path_count 20 -format end \
  > $build_dir/reports/5_swap_hold_endpoints_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/5_swap_electrical_$corner.txt

# Endpoints still under their margins are counted; sign-off judges the
# final views, and a route ECO (make eco) is the listed way to mend them.
if {$corner eq "fast"} {
  set short 0
  set sram_short 0
  foreach path [find_timing_paths -path_delay min -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $sram_hold_target] {
    set endpoint [get_property $path endpoint]
    set slack [get_property $path slack]
    if {[sram_pin $endpoint]} {
      if {$slack < $sram_hold_target - 1.0} { incr sram_short }
    } elseif {$slack < $hold_target - 1.0} {
      incr short
    }
  }
  utl::report "swap: $sram_short SRAM inputs under 20 ps, $short other endpoints under 10 ps at FF"
} elseif {$setup < 0} {
  utl::warn FLW 806 [format "swap: setup missed after the swaps, %.1f ps at SS" $setup]
}
