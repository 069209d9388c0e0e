# ----------------------------------------------------------------------------
# eco.tcl
# Setup swaps and hold buffers on the routed database
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set out_db    [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build_dir/5_eco.odb"}]
read_db $build_dir/5_eco_in.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1

# Parasitics extracted from the same database by eco_extract.tcl
read_constraints $::env(SDC_FILE) $build_dir/5_eco_in.spef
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
# on the routed database, and only the nets of new or resized cells are
# routed again.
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

# Hold is repaired on the extracted wires with a 12 ps margin, and the SRAM
# inputs with 22 ps (sram_hold_guard), so that 10 and 20 ps stand in the
# final views: only the new and resized cells' nets are routed again below,
# and the 2 ps cover the difference between their estimate and their
# routed wires. The scan inputs keep an unconditional hold check in the
# Liberty with scan_en low, and the shift mode runs on the same trees with
# every port's minimum delay at 0, so this one pass serves both modes.
set hold_margin 12
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -max_utilization 75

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
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The detailed router routes every regular net that has a guide, and
# global_route -end_incremental gives every net one, so with the other
# nets' wires kept in place the ECO's route of run 18 was a whole route of
# the block (750,000 wires in track assignment, 32,132 markers after its
# first iteration). A regular net without a guide loses its wire instead
# (run 19). So the changed nets are routed in a scratch design in which
# every other routed net is a special net with its wires as special wires,
# which the router takes as they are; their wiring is then taken back into
# this database, where no other net's wire was ever removed. DRT-1231, which
# stopped the whole-block routes of runs 17 and 18 at pins of nets that the
# ECO had not changed, cannot arise there, since only the changed nets'
# pins are routed.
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
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "eco: [llength $changed] cells new or resized, [dict size $touched] nets to route again,\
  [llength [lsort -unique $clocks]] of them clock nets"
global_route -end_incremental

set work $build_dir/eco_route
file delete -force $work
file mkdir $work
set channel [open $work/changed.txt w]
foreach name [dict keys $touched] { puts $channel $name }
close $channel
set channel [open $work/widths.txt w]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { puts $channel "[$layer getName] [$layer getWidth]" }
}
close $channel
set channel [open $work/cells.txt w]
foreach inst $changed {
  set box [$inst getBBox]
  puts $channel "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
write_def $work/patched.def
write_guides $work/guides.txt

set scripts [file dirname [info script]]
exec python3 $scripts/eco_held_nets.py hold $work/patched.def $work/changed.txt $work/cells.txt \
  $work/widths.txt $work/guides.txt $work/held.def $work/held_guides.txt $work/route.txt >@ stdout
file delete -force $build_dir/reports/5_eco_drc.rpt
set start [clock seconds]
set env(ECO_HELD_DEF)    $work/held.def
set env(ECO_HELD_GUIDES) $work/held_guides.txt
set env(ECO_HELD_DRC)    $build_dir/reports/5_eco_drc.rpt
set env(ECO_HELD_ROUTED) $work/routed.def
if {[catch {exec /usr/bin/time -f "eco route: elapsed %e s peak %M kB" \
      openroad -threads [thread_count] -no_init -exit $scripts/eco_route_held.tcl \
      > $build_dir/logs/5_eco_route.log 2>@1} message]} {
  error "eco: the scratch route failed ($message), log in $build_dir/logs/5_eco_route.log"
}
utl::report "eco: scratch route of the changed nets took [expr {[clock seconds] - $start}] s"
exec python3 $scripts/eco_held_nets.py take $work/routed.def $work/route.txt \
  $work/wiring.txt >@ stdout

# Nets released because they crossed a new or resized cell on M1 or M2 give
# up their wires here for the routed ones.
set channel [open $work/route.txt]
set route [split [string trim [read $channel]] \n]
close $channel
set released 0
set released_clocks 0
foreach name $route {
  if {[dict exists $touched $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  odb::dbWire_destroy [$net getWire]
  incr released
  if {[$net getSigType] eq "CLOCK"} { incr released_clocks }
  dict set touched $name $net
}
utl::report "eco: $released nets over new or resized cells routed again,\
  $released_clocks of them clock nets"

# The wiring of each changed net, written as the router writes its own:
# a path for each segment, via and patch.
proc take_wiring {path block} {
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  set channel [open $path]
  set nets 0
  while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    lassign $fields kind
    if {$kind eq "net"} {
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL"} { error "eco: no net [lindex $fields 1]" }
      if {[$net getWire] ne "NULL"} { error "eco: net [$net getName] has a wire already" }
      set rule [$net getNonDefaultRule]
      $encoder begin [odb::dbWire_create $net]
      incr nets
      continue
    }
    if {$kind eq "end"} { $encoder end; continue }
    lassign [lrange $fields 1 end] layer_name taper
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "eco: no layer $layer_name" }
    if {$rule ne "NULL" && !$taper} {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    switch -- $kind {
      seg {
        foreach {x y e} [lrange $fields 3 end] {
          if {$e eq "-"} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $e }
        }
      }
      via {
        lassign [lrange $fields 3 end] x y name
        $encoder addPoint $x $y
        set via [$tech findVia $name]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $name]
          if {$via eq "NULL"} { error "eco: no via $name" }
          $encoder addVia $via
        }
      }
      rect {
        lassign [lrange $fields 3 end] x y dx1 dy1 dx2 dy2
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
      default { error "eco: cannot read '$line'" }
    }
  }
  close $channel
  return $nets
}
utl::report "eco: wiring of [take_wiring $work/wiring.txt $block] nets taken back"
foreach net [dict values $touched] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco: changed net [$net getName] has no wire after the route"
  }
}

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
