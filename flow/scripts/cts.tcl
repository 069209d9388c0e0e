# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clocks and post-tree repair
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_place.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/hold_classes.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db    [ord::get_db]
proc dbu {value} { return [ord::dbu_to_microns $value] }
proc microns {value} { return [ord::microns_to_dbu $value] }

set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire is an average over M1 to M7. The trees are
# routed on M4 and above, and mostly on M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own and clocks them well
# ahead of the flops. The clock pins are taken off here and hung on the
# register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "clk"} {
    utl::error FLW 401 "[$inst getName] is clocked from [[$pin getNet] getName]"
  }
  $pin disconnect
  lappend srams $inst
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Both clocks, with every clock gate, get their trees here. Each tree
# starts at the centre of its sinks, which for clk is the die centre, and
# the root buffer drives it from the south pin. A buffer placed there by
# hand would make the builder skip the net (CTS-0105). Levels are
# balanced across the unit gates, which sit one or two deep. Dummy loads
# are left out because the builder finds no layout for the inverter it
# picks for them (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Leaf buffers of the ungated tree: reached from the root through buffers
# only, and driving flop clock pins.
set leaves {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      set output [[$load findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set drives_flops 0
      foreach sink [$output getITerms] {
        if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} { set drives_flops 1 }
      }
      if {$drives_flops} {
        lappend leaves $load
      } else {
        lappend frontier $output
      }
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 402 "no leaf buffer found on the clk register tree"
}

# Each SRAM gets a buffer of its own, fed from the net that feeds the
# nearest leaf buffer, so that its clock pin sees the same number of
# stages as the flops. A leaf buffer driving the 25 fF pin directly would
# clock the SRAM late and slow the flops on that leaf.
set sram_buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
foreach sram $srams {
  set box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} { set best $distance; set nearest $leaf }
  }
  set parent [[$nearest findITerm A] getNet]
  # The buffer and net are named after the macro without its escapes, since
  # a backslash in a name is refused by OpenSTA's SPEF reader.
  set name [string map {\\ {} / _ . _ [ _ ] _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  set buffer_x [expr {[$sram getOrient] in {R0 MX} ? [$box xMin] - [microns 3.0] : [$box xMax] + [microns 1.0]}]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::report [format "cts: %s on %s, leaf %s %.1f um away" [$sram getName] \
    [$parent getName] [$nearest getName] [dbu $best]]
}

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------

# The chains were stitched at global placement by clock-gate branch, and
# the tree splits each branch over several leaf nets. A scan input fed
# from another leaf sees the skew between the two leaves, and at FF most
# such inputs fell under the hold margin (run 38). Each chain keeps its
# flops, ends and length, and is stitched again so that the flops of one
# leaf follow one another: leaves in the order of their flops' mean place
# in the old chain, and in each leaf the nearest flop next. A synchronizer
# pair stays together, first stage ahead.
proc scan_load {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI" &&
        [string match SDFH* [[[$load getInst] getMaster] getName]]} { return $load }
  }
  return ""
}

proc scan_port {net} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} { return 1 }
  }
  return 0
}

# Next stage of a scan output, through buffers: the scan input, or the
# scan_out port or its port buffer's input
proc scan_successor {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set after {}
    foreach net $frontier {
      set load [scan_load $net]
      if {$load ne ""} { return [list flop $load] }
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} { return [list port $bterm] }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[scan_port [$output getNet]]} { return [list port $load] }
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend after [$output getNet] }
      }
    }
    set frontier $after
  }
  return {}
}

proc qn_net {inst} {
  global block
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]_qn"]
    $output connect $net
  }
  return $net
}

proc link_length {from to} {
  lassign [$from getLocation] x1 y1
  lassign [$to getLocation] x2 y2
  return [expr {[dbu [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]}]
}

# A first stage whose scan output and data both reach the next flop
proc pair_with_next {first second} {
  set frontier [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {$inst eq $second && [[$load getMTerm] getName] eq "D"} { return 1 }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains_leaf.txt w]
set orphans 0
set fed_scan {}
for {set chain 0} {$chain < 8} {incr chain} {
  set start_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set start [scan_successor $start_net]
  if {[lindex $start 0] ne "flop"} { utl::error FLW 404 "scan_in\[$chain\] reaches no scan input" }
  set first_input [lindex $start 1]
  set head_net [$first_input getNet]

  # Old order
  set flops {}
  set next $start
  while {[lindex $next 0] eq "flop"} {
    set inst [[lindex $next 1] getInst]
    lappend flops $inst
    if {[llength $flops] > 20000} { utl::error FLW 405 "chain $chain does not end" }
    set next [scan_successor [qn_net $inst]]
  }
  if {[lindex $next 0] ne "port"} { utl::error FLW 406 "chain $chain ends on no scan output" }
  set end_input [lindex $next 1]

  # Units and leaves
  set units {}
  set old_length 0
  set previous ""
  set index 0
  foreach inst $flops {
    if {$previous ne ""} {
      set old_length [expr {$old_length + [link_length $previous $inst]}]
    }
    if {$previous ne "" && [pair_with_next $previous $inst] &&
        [llength [lindex $units end 1]] == 1} {
      lset units end 1 [list [lindex $units end 1 0] $inst]
    } else {
      lappend units [list $index [list $inst]]
    }
    set previous $inst
    incr index
  }
  set leaves [dict create]
  foreach unit $units {
    set leaf [[[lindex $unit 1 0] findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] $unit
  }
  set order {}
  dict for {leaf members} $leaves {
    set indices [lmap unit $members { lindex $unit 0 }]
    set mean [expr {[::tcl::mathop::+ {*}$indices] / double([llength $indices])}]
    lappend order [list $mean $leaf]
  }
  set new_flops {}
  set last [lindex $flops 0]
  foreach entry [lsort -real -index 0 $order] {
    set left [dict get $leaves [lindex $entry 1]]
    while {[llength $left]} {
      set best 0
      set best_length 1e18
      for {set i 0} {$i < [llength $left]} {incr i} {
        set length [link_length $last [lindex $left $i 1 0]]
        if {$length < $best_length} { set best $i; set best_length $length }
      }
      set members [lindex $left $best 1]
      set new_flops [concat $new_flops $members]
      set last [lindex $members end]
      set left [lreplace $left $best $best]
    }
  }
  if {[llength $new_flops] != [llength $flops]} { utl::error FLW 407 "chain $chain lost flops" }

  # Stitch again
  foreach inst $new_flops {
    set input [$inst findITerm SI]
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend fed_scan [$iterm getInst]
      }
    }
    $input disconnect
  }
  foreach iterm [[$end_input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend fed_scan [$iterm getInst]
    }
  }
  $end_input disconnect
  set net $head_net
  set previous ""
  set new_length 0
  foreach inst $new_flops {
    [$inst findITerm SI] connect $net
    if {$previous ne ""} {
      set new_length [expr {$new_length + [link_length $previous $inst]}]
    }
    set net [qn_net $inst]
    set previous $inst
  }
  $end_input connect $net
  set line [format "chain %d  %5d flops  %4d leaves  link length %.0f um before, %.0f um after" \
    $chain [llength $flops] [dict size $leaves] $old_length $new_length]
  puts $report $line
  utl::report "scan: $line"
}

# Buffers that only fed a scan input before the restitch, and the buffers
# ahead of them that fed only those
set candidates [lsort -unique $fed_scan]
while {[llength $candidates]} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} continue
  set loads 0
  foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr orphans
  if {$input eq "NULL"} continue
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend candidates [$iterm getInst]
    }
  }
}
puts $report "buffers left without load and removed: $orphans"
close $report
utl::report "scan: $orphans buffers left without load removed"

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# the SDC finds only once the tree exists and its wires are estimated.
set_placement_padding -global -left 0 -right 0
detailed_placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) placement
sram_hold_guard

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

# Setup first, with SLVT offered as at placement. The margin covers the
# change from estimated to routed wires.
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
set_dont_use *_ASAP7_75t_SL

# Most hold buffers go in here, by class at the margins of the final
# repair after global route. The SRAM inputs need 50 ps of hold at every
# corner, so each macro input takes a few buffers. Scan inputs fed from
# another leaf see the skew between leaves, which opens up at the fast
# corner because the tree is balanced at the slow one. The database ahead
# of the repair is kept for the hold figures by class.
write_db $build_dir/4_cts_prehold.odb
repair_hold_by_class 25

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

write_db $build_dir/4_cts.odb
