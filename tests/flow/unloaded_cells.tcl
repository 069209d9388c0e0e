# ----------------------------------------------------------------------------
# unloaded_cells.tcl
# Cells with an output that drives nothing
# ----------------------------------------------------------------------------

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/agadir_cpm/final.odb"}]
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  puts "FAIL  unloaded_cells  cannot read $database: $message"
  exit 1
}

# An output counts as loaded when its net reaches an input pin or a port.
# Tie cells are held to the same rule. Taps, end caps and fillers have no
# output and drop out on their own.
set cells 0
set unloaded {}
foreach inst [[ord::get_db_block] getInsts] {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    set loaded 0
    if {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} { set loaded 1 }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { set loaded 1; break }
      }
    }
    if {!$loaded} {
      lappend unloaded [format "%s (%s %s)" [$inst getName] \
        [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {$outputs} { incr cells }
}

# Verdict
if {!$cells} {
  puts "FAIL  unloaded_cells  no cell with an output in $database"
  exit 1
}
if {[llength $unloaded]} {
  puts "FAIL  unloaded_cells  [llength $unloaded] of $cells cells drive nothing, [file tail $database]"
  foreach line $unloaded { puts "FAIL  unloaded_cells  $line" }
  exit 1
}
puts "PASS  unloaded_cells  every output of $cells cells has a load, [file tail $database]"
