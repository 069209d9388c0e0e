# ----------------------------------------------------------------------------
# accumulate_slack.tcl
# Setup slack of the accumulate loops at SS
# ----------------------------------------------------------------------------

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/agadir_cpm"}]
set database  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set sdc       [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/agadir_cpm_func.sdc"}]
set spef      [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $database].spef"}]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }

proc fail {detail} {
  puts "FAIL  accumulate_slack  $detail"
  exit 1
}

foreach file [list $database $sdc] {
  if {![file exists $file]} { fail "no file $file" }
}

if {[catch {
  read_db $database
  source [file dirname [info script]]/../../flow/scripts/corners.tcl
  set block [ord::get_db_block]

  # ----------------------------------------------------------------------------
  # Clocks
  # ----------------------------------------------------------------------------

  # Before the tree the clock port drives the flops itself, and the clocks
  # stay ideal. Once built, the SDC propagates them.
  set direct 0
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr direct }
  }
  if {$direct} {
    puts "note: no clock tree in [file tail $database], clocks are ideal"
  } else {
    set ::clock_tree_built 1
  }
  read_sdc $sdc

  # ----------------------------------------------------------------------------
  # Parasitics
  # ----------------------------------------------------------------------------

  # A routed database is timed on its extracted parasitics only. One that is
  # not routed yet can only have its wires estimated from placement.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
  }
  if {[file exists $spef]} {
    read_spef -corner slow $spef
    utl::teeStringBegin
    report_parasitic_annotation
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      fail "no annotation report for [file tail $spef]"
    }
    if {$unannotated > 0.01 * [llength [$block getNets]]} {
      fail "[file tail $spef] leaves $unannotated drivers without parasitics"
    }
    set wires "parasitics from [file tail $spef]"
  } elseif {$routed} {
    fail "[file tail $database] is routed and has no parasitics at $spef"
  } else {
    puts "note: no SPEF at $spef, wires estimated from placement, not a sign-off figure"
    set_routing_layers -signal M2-M7 -clock M4-M7
    estimate_parasitics -placement
    set wires "wires estimated from placement"
  }

  # ----------------------------------------------------------------------------
  # Accumulate group
  # ----------------------------------------------------------------------------

  # An unknown group name makes find_timing_paths return every group.
  if {![sta::is_path_group_name accumulate]} { fail "no path group accumulate in [file tail $sdc]" }
  set paths [find_timing_paths -path_delay max -scenes slow -path_group accumulate \
    -group_path_count 100000 -endpoint_path_count 1]
} message]} {
  fail "error: $message"
}

if {![llength $paths]} { fail "no paths in group accumulate on [file tail $database]" }

set worst [lindex $paths 0]
foreach path $paths {
  if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
}
set slack [get_property $worst slack]
set line [format "%+.1f ps worst over %d endpoints at SS with OCV, %s, %s on %s" \
  $slack [llength $paths] [file tail $database] $wires [get_full_name [get_property $worst endpoint]]]
if {$slack < 0.0} { fail $line }
puts "PASS  accumulate_slack  $line"
