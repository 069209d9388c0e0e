# ----------------------------------------------------------------------------
# hold_classes.tcl
# Hold endpoints sorted into classes
# ----------------------------------------------------------------------------

# Classes: sram (macro inputs), port (output ports), scan_leaf (a scan
# input whose chain neighbour hangs on the same leaf net of the clock
# tree), scan_cross (any other scan input, the chains' first flops
# included) and data (functional D pins and every other input).

# The flop or port that drives a scan input, through buffers and inverters
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_class {inst} {
  set source [scan_source [$inst findITerm SI]]
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} { return scan_cross }
  set own  [[$inst findITerm CLK] getNet]
  set from [[$source findITerm CLK] getNet]
  return [expr {$own eq $from ? "scan_leaf" : "scan_cross"}]
}

# Class of each STA endpoint pin, by name
proc pin_class {pin} {
  if {[get_property $pin is_port]} { return port }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "fakeram_256x64"} { return sram }
  if {[get_property $pin lib_pin_name] eq "SI" && [string match SDFH* $master]} {
    return [scan_class [sta::sta_to_db_inst $cell]]
  }
  return data
}

# Scan flops by the class of their scan input, as timing instances
proc scan_flops_by_class {} {
  set classes [dict create scan_leaf {} scan_cross {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set timing_inst [sta::find_instance [$inst getName]]
    if {$timing_inst in {"" NULL}} { utl::error FLW 111 "no timing instance [$inst getName]" }
    dict lappend classes [scan_class $inst] $timing_inst
  }
  return $classes
}

# ----------------------------------------------------------------------------
# Hold repair by class
# ----------------------------------------------------------------------------

# repair_timing takes one margin, so the classes are repaired in falling
# order of margin. The scan inputs of a class with a lower margin have
# their hold checks disabled while the classes above it are repaired, and
# each repair then finds only its own class under its margin. The SRAM
# inputs take the data margin plus the guard on their clock pins, and the
# paths from input ports the margin of their endpoint's class plus the
# port hold guard (corners.tcl).
proc repair_hold_by_class {buffer_percent} {
  set flops [scan_flops_by_class]
  set disabled {}
  foreach class {scan_leaf scan_cross} {
    set cells [dict get $flops $class]
    if {[dict get $::hold_margins $class] < [dict get $::hold_margins data] && [llength $cells]} {
      set_disable_timing -from CLK -to SI $cells
      lappend disabled $class
    }
  }
  utl::report [format "hold repair: %d scan_leaf and %d scan_cross flops, disabled first: %s" \
    [llength [dict get $flops scan_leaf]] [llength [dict get $flops scan_cross]] $disabled]

  set steps [list data [dict get $::hold_margins data]]
  foreach class [lsort -command {apply {{a b} {
      expr {[dict get $::hold_margins $b] - [dict get $::hold_margins $a]}}}} $disabled] {
    lappend steps $class [dict get $::hold_margins $class]
  }
  port_hold_guard 1
  foreach {class margin} $steps {
    if {$class ne "data"} {
      unset_disable_timing -from CLK -to SI [dict get $flops $class]
    }
    utl::report "hold repair: $class at $margin ps"
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -max_utilization 75
  }
  port_hold_guard 0
}
