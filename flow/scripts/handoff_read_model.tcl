# ----------------------------------------------------------------------------
# handoff_read_model.tcl
# Timing model in a wrapper, against the plain SDC
# ----------------------------------------------------------------------------

set mode      $::env(HANDOFF_MODE)
set corner    $::env(HANDOFF_CORNER)
set scripts   [file dirname [info script]]
set reports   $::env(HANDOFF_DIR)/reports
set work      $::env(HANDOFF_DIR)/work
set model_dir $::env(HANDOFF_DIR)
set library   agadir_cpm_${mode}_$corner

source $scripts/handoff_wrapper.tcl
puts "handoff: $library matches the [expr {[llength $ports] / 3}] netlist ports, $arcs timing arcs"

source $scripts/handoff_paths.tcl
dict for {drive cells} [drive_range $text] {
  apply_drive {*}$cells
  write_port_slacks $reports/slack_${mode}_${corner}_model_$drive.txt
}
