# ----------------------------------------------------------------------------
# synth_unloaded.tcl
# Removes synthesized cells that drive nothing
# ----------------------------------------------------------------------------

# Runs inside the ORFS step that writes 1_synth.odb. Yosys cannot drop the
# drivers of a kept module's output bits that the parent leaves unread. Gates
# without a load are removed until none is left, so a tie cell goes with the
# buffers it fed. Flops, clock gates and SRAMs stay, so that 1_synth.v and
# the final netlist hold the same registers.
set block [ord::get_db_block]
set removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { set loaded 1 }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { set loaded 1 }
      }
    }
    if {$outputs && !$loaded} { lappend dead $inst }
  }
  if {![llength $dead]} break

  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    utl::report "synth_unloaded: [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    incr removed
  }
}
utl::report "synth_unloaded: $removed cells removed"
