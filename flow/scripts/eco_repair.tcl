# ----------------------------------------------------------------------------
# eco_repair.tcl
# Routing repair after the ECO
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_eco.odb

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Nets at the router's markers
# ----------------------------------------------------------------------------

# The ECO routed again the clock nets of the cells beside its changes, and
# on M1 and M2 their double-spaced rule left markers against the rails that
# the router could not clear. Every net at a marker is ripped up, and a
# clock net among them gives up its non-default rule, so that its pin
# stubs fit beside the rails. Its trunk keeps the wide wires elsewhere.
set markers ""
if {[file exists $build_dir/reports/5_eco_drc.rpt]} {
  set report [open $build_dir/reports/5_eco_drc.rpt]
  set markers [read $report]
  close $report
}

set nets [dict create]
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $markers] {
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {"\\/" "/"} $name]] }
    if {$net eq "NULL"} { utl::error FLW 701 "no net $name at a routing marker" }
    if {[$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
utl::report "eco_repair: [regexp -all {violation type:} $markers] markers on [dict size $nets] nets"

# With no marker and no blocked pin from an earlier attempt the database
# passes through unchanged.
set pins_file $build_dir/reports/5_eco_repair_pins.txt
if {![dict size $nets] && ![file exists $pins_file]} {
  utl::report "eco_repair: nothing to repair"
  write_db $build_dir/5_eco_repair.odb
  exit
}

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} { lappend fillers [$master getName] }
}
set fillers [lsort -unique $fillers]
remove_fillers

# Pins that found no access point in an earlier attempt of this stage
# (DRT-1231) have the nets of their cell and of the cells beside it routed
# again as well.
set blocked {}
if {[file exists $pins_file]} {
  set handle [open $pins_file]
  set blocked [split [string trim [read $handle]] "\n"]
  close $handle
}
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [ord::microns_to_dbu 0.5]
foreach pin $blocked {
  if {$pin eq ""} continue
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} { utl::error FLW 702 "no instance for $pin" }
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 neighbour
    if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
}
utl::report "eco_repair: [llength $blocked] pins from earlier attempts, [dict size $nets] nets in all"

global_route -start_incremental
set clocks 0
foreach net [dict values $nets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setNonDefaultRule NULL
    incr clocks
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "eco_repair: $clocks clock nets without their non-default rule"
global_route -end_incremental

# A pin without an access point stops the router. It is kept for the next
# attempt, which starts again from the ECO's database.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build_dir/reports/5_eco_repair_drc.rpt -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set handle [open $pins_file a]
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    puts $handle $pin
  }
  close $handle
  utl::error FLW 703 "routing stopped: $message"
}

set violations 0
if {[file exists $build_dir/reports/5_eco_repair_drc.rpt]} {
  set handle [open $build_dir/reports/5_eco_repair_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
utl::report "eco_repair: $violations violations after routing"

filler_placement $fillers
check_placement
global_connect

write_db $build_dir/5_eco_repair.odb
