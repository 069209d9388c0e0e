# ----------------------------------------------------------------------------
# handoff_read_model.tcl
# Timing model in a wrapper, against the plain SDC
# ----------------------------------------------------------------------------

set mode    func
set corner  $::env(HANDOFF_CORNER)
set scripts [file dirname [info script]]
set reports $::env(HANDOFF_DIR)/reports
set work    $::env(HANDOFF_DIR)/work
set library agadir_cpm_${mode}_$corner

# The standard cells give the SDC its port drivers. The early model serves
# hold as the corner's min library.
source $scripts/handoff_corner.tcl
read_liberty -max $::env(HANDOFF_DIR)/$library.lib
read_liberty -min $::env(HANDOFF_DIR)/${library}_min.lib
if {[get_lib_cells -quiet $library/agadir_cpm] eq ""} { error "$library.lib has no cell agadir_cpm" }

# ----------------------------------------------------------------------------
# Ports of the netlist against the model
# ----------------------------------------------------------------------------

set ports {}
set channel [open $::env(HANDOFF_DIR)/agadir_cpm.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^ *wire } $line]} break
  if {[regexp {^ *(input|output) +(?:\[(\d+):(\d+)\] +)?(\w+);} $line -> direction high low name]} {
    lappend ports $direction $name [expr {$high eq "" ? 1 : $high - $low + 1}]
  }
}
close $channel
if {![llength $ports]} { error "no port declaration in the netlist" }

# A bus is matched both whole and bit by bit.
set expected {}
foreach {direction name width} $ports {
  lappend expected $name
  if {$width > 1} {
    for {set bit 0} {$bit < $width} {incr bit} { lappend expected "$name\[$bit\]" }
  }
}
set found [lmap pin [get_lib_pins $library/agadir_cpm/*] {get_full_name $pin}]
set extra   [lmap name $found {if {$name in $expected} continue; set name}]
set missing [lmap name $expected {if {$name in $found} continue; set name}]
if {[llength $extra] || [llength $missing]} {
  error "model and netlist differ: model alone has {$extra}, netlist alone has {$missing}"
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

# The top passes every port straight to one instance of the model, so the
# port names of the plain SDC hold.
set wrapper $work/agadir_cpm_top.v
set channel [open $wrapper w]
set names [lmap {direction name width} $ports {set name}]
puts $channel "module agadir_cpm_top ([join $names {, }]);"
foreach {direction name width} $ports {
  puts $channel [format "  %-6s %s%s;" $direction [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}] $name]
}
puts $channel "  agadir_cpm block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design agadir_cpm_top
set arcs [llength [join [get_timing_edges -of_objects [get_cells block]]]]
puts "handoff: $library matches the [expr {[llength $ports] / 3}] netlist ports, $arcs timing arcs"

# The accumulate path group names registers inside the block, which the
# model hides. Every other line reads as written.
set channel [open $::env(HANDOFF_DIR)/sdc/agadir_cpm_${mode}_$corner.sdc]
set text [read $channel]
close $channel
set top_sdc $work/agadir_cpm_top_${mode}_$corner.sdc
set channel [open $top_sdc w]
puts -nonewline $channel [regsub -all -line {^group_path .*$} $text ""]
close $channel
read_sdc $top_sdc

source $scripts/handoff_paths.tcl
write_port_slacks $reports/slack_${mode}_${corner}_model.txt
