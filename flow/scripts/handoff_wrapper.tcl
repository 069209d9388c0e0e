# ----------------------------------------------------------------------------
# handoff_wrapper.tcl
# Timing model in a wrapper, under the plain SDC
# ----------------------------------------------------------------------------

# Expects mode, corner, scripts, work and library. The standard cells give
# the SDC its port drivers, and the early model serves hold as the corner's
# min library.
source $scripts/handoff_corner.tcl
read_liberty -max $model_dir/$library.lib
read_liberty -min $model_dir/${library}_min.lib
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

# Statements that name cells or pins inside the block (the accumulate path
# group, the shift mode's constants on the scan flops) are left out, since
# the model hides them. Every other line reads as written.
set channel [open $::env(HANDOFF_DIR)/sdc/agadir_cpm_${mode}_$corner.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set top_sdc $work/agadir_cpm_top_${mode}_$corner.sdc
set channel [open $top_sdc w]
puts -nonewline $channel [regsub -all -line {^.*\[get_(?:cells|pins) .*$} $text ""]
close $channel
read_sdc $top_sdc
