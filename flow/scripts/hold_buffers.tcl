# ----------------------------------------------------------------------------
# hold_buffers.tcl
# Hold buffers of one database by endpoint class
# ----------------------------------------------------------------------------

# Writes a line for each hold buffer, named holdN at the top or in the
# hierarchy of its load (bank/g_macro[0].sram/hold12): name, master, area
# and the class of the endpoints that its string ends at, the first of
# sram, port, scan_leaf, scan_cross and data that it reaches.
read_db $::env(HOLD_BUFFERS_DB)
source [file dirname [info script]]/hold_classes.tcl
set block [ord::get_db_block]

proc hold_buffer {inst} {
  return [regexp {(^|/)hold\d+$} [$inst getName]]
}

proc sink_classes {inst} {
  set classes [dict create]
  set frontier [list $inst]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[llength [$net getBTerms]]} { dict set classes port 1 }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {[hold_buffer $load_inst]} {
          lappend frontier $load_inst
        } elseif {[$master isBlock]} {
          dict set classes sram 1
        } elseif {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} {
          dict set classes [scan_class $load_inst] 1
        } else {
          dict set classes data 1
        }
      }
    }
  }
  foreach class {sram port scan_leaf scan_cross data} {
    if {[dict exists $classes $class]} { return $class }
  }
  return none
}

set channel [open $::env(HOLD_BUFFERS_OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  puts $channel [format "%s\t%s\t%.5f\t%s" [$inst getName] [$master getName] $area [sink_classes $inst]]
  incr count
}
close $channel
utl::report "hold buffers: $count in $::env(HOLD_BUFFERS_DB)"
