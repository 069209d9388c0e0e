# ----------------------------------------------------------------------------
# handoff_read_netlist.tcl
# Hand-off netlist, SPEF and plain SDC in OpenSTA
# ----------------------------------------------------------------------------

set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set scripts [file dirname [info script]]
set reports $::env(HANDOFF_DIR)/reports

source $scripts/handoff_corner.tcl
read_verilog $::env(HANDOFF_DIR)/agadir_cpm.v
link_design agadir_cpm
read_spef $::env(HANDOFF_DIR)/agadir_cpm.spef
read_sdc $::env(HANDOFF_DIR)/sdc/agadir_cpm_${mode}_$corner.sdc

# Every net with a load must carry extracted parasitics. A driver without
# a load has no wire to extract and is only counted.
report_parasitic_annotation -report_unannotated > $reports/annotation_${mode}_$corner.txt
set channel [open $reports/annotation_${mode}_$corner.txt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -of_objects [get_pins $name]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
    error "$name drives a loaded net without parasitics"
  }
  incr unloaded
}
if {$unloaded != $unannotated} { error "parasitic annotation report not understood" }
puts "handoff: parasitics on every loaded net, $unloaded drivers without a load"

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------

# Every register must be clocked and every endpoint and input constrained,
# apart from the entries of handoff_unconstrained.txt for this mode and
# corner. An entry that no longer occurs fails too.
check_setup -verbose > $reports/check_setup_${mode}_$corner.txt
set channel [open $reports/check_setup_${mode}_$corner.txt]
set report [read $channel]
close $channel

set categories {
  {*missing set_input_delay}   no_input_delay
  {*missing set_output_delay}  no_output_delay
  {*unconstrained endpoint*}   unconstrained
  {*unclocked register*}       unclocked
  {*multiple clock*}           multiple_clock
  {*combinational loop*}       loop
  {*generated clock*}          generated_clock
}
set found {}
set category ""
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.+)\.$} $line -> text]} {
    set category [list other $text]
    foreach {pattern name} $categories {
      if {[string match $pattern $text]} { set category $name; break }
    }
  } elseif {[regexp {^ +(\S+)$} $line -> object]} {
    if {$category eq ""} { error "check_setup report not understood: $line" }
    lappend found [list $category $object]
  } elseif {[string trim $line] ne ""} {
    error "check_setup report not understood: $line"
  }
}

set listed {}
set channel [open $scripts/handoff_unconstrained.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S} $line -> list_mode list_corner category object]} {
    error "handoff_unconstrained.txt: no reason given: $line"
  }
  if {[string match $list_mode $mode] && [string match $list_corner $corner]} {
    lappend listed [list $category $object]
  }
}
close $channel

set errors {}
foreach item $found {
  if {$item ni $listed} { lappend errors "not listed: $item" }
}
foreach item $listed {
  if {$item ni $found} { lappend errors "listed but not reported: $item" }
}
if {[llength $errors]} {
  set more [expr {[llength $errors] > 20 ? "\n  ..." : ""}]
  error "check_setup in $mode at $corner, [llength $errors] items:\n  [join [lrange $errors 0 19] "\n  "]$more"
}
puts "handoff: check_setup, [llength $found] items, each listed with its reason"

# ----------------------------------------------------------------------------
# Port slews and slacks by drive
# ----------------------------------------------------------------------------

# The models are characterized at the slews that the SDC's drivers give at
# each input of the flat design, clock ports included, and compared with it
# at each corner of the drive range.
source $scripts/handoff_paths.tcl
set channel [open $::env(HANDOFF_DIR)/sdc/agadir_cpm_${mode}_$corner.sdc]
set text [read $channel]
close $channel

set slews [open $reports/slews_${mode}_$corner.txt w]
dict for {drive cells} [drive_range $text] {
  apply_drive {*}$cells
  foreach port [all_inputs] {
    set values [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      format %.3f [get_property $port $property]
    }]
    puts $slews "$drive [get_full_name $port] $values"
  }
  write_port_slacks $reports/slack_${mode}_${corner}_plain_$drive.txt [expr {$drive eq "sdc"}]
}
close $slews
