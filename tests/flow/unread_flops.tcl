# ----------------------------------------------------------------------------
# unread_flops.tcl
# Sequential cells whose output nothing reads
# ----------------------------------------------------------------------------

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/agadir_cpm/final.odb"}]
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  puts "FAIL  unread_flops  cannot read $database: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Cells that the function reads
# ----------------------------------------------------------------------------

# A flip-flop whose output reaches only its own input, a scan input or
# nothing still drives a net, so unloaded_cells passes it. Every cell that
# can reach a functional output port or a macro input, through any input
# but a scan input, is read; the scan_out ports only close the chains.
set block [ord::get_db_block]
set read [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend queue [$iterm getInst] }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend queue $inst }
}
foreach inst $queue { dict set read [$inst getName] 1 }

while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set scan [string match SDF* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$scan && [[$iterm getMTerm] getName] eq "SI"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {![dict exists $read [$source getName]]} {
        dict set read [$source getName] 1
        lappend queue $source
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set sequential 0
set unread {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  incr sequential
  if {![dict exists $read [$inst getName]]} {
    lappend unread "[$inst getName] ([$master getName])"
  }
}
if {!$sequential} {
  puts "FAIL  unread_flops  no sequential cell in $database"
  exit 1
}
if {[llength $unread]} {
  puts "FAIL  unread_flops  [llength $unread] of $sequential sequential cells are read by nothing but\
    themselves or a scan input, [file tail $database]"
  foreach line [lsort $unread] { puts "FAIL  unread_flops  $line" }
  exit 1
}
puts "PASS  unread_flops  each of $sequential sequential cells is read, [file tail $database]"
