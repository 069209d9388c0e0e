# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clocks and post-tree repair
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_place.odb
source [file dirname [info script]]/corners.tcl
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

# The SRAM inputs need 50 ps of hold at every corner, so each of the 592
# macro inputs takes a few buffers. Most other misses are scan paths
# between gated and free branches, whose skew opens up at the fast corner
# because the tree is balanced at the slow one. Most buffers go in here,
# at the margins of the final repair after global route.
repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 25 -max_utilization 75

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
