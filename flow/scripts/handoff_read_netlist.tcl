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

source $scripts/handoff_paths.tcl
write_port_slacks $reports/slack_${mode}_${corner}_plain.txt 1
