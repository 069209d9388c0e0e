# ----------------------------------------------------------------------------
# handoff_read_lef.tcl
# Abstract LEF read back into OpenROAD
# ----------------------------------------------------------------------------

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_DIR)/agadir_cpm.lef

set master [[ord::get_db] findMaster agadir_cpm]
if {$master eq "NULL"} { error "agadir_cpm.lef holds no macro agadir_cpm" }
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# ----------------------------------------------------------------------------
# Port bits of the netlist
# ----------------------------------------------------------------------------

set port_bits 0
set channel [open $::env(HANDOFF_DIR)/agadir_cpm.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^ *wire } $line]} break
  if {[regexp {^ *(?:input|output) +(?:\[(\d+):(\d+)\] +)?\w+;} $line -> high low]} {
    incr port_bits [expr {$high eq "" ? 1 : $high - $low + 1}]
  }
}
close $channel

# ----------------------------------------------------------------------------
# Pins by edge and layer
# ----------------------------------------------------------------------------

set signal 0
set edges {}
set supplies {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set type [$term getSigType]
  set layers {}
  set sides {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      set x0 [ord::dbu_to_microns [$box xMin]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      if {$x0 == 0} {
        lappend sides west
      } elseif {$x1 == $width} {
        lappend sides east
      } elseif {$y0 == 0} {
        lappend sides south
      } elseif {$y1 == $height} {
        lappend sides north
      } else {
        lappend sides inside
      }
    }
  }
  if {![llength $layers]} { error "pin $name has no shape" }
  if {$type in {POWER GROUND}} {
    dict set supplies $name [list $type [lsort -unique $layers] [llength $layers]]
    continue
  }
  incr signal
  regexp {^([a-z]+_?)} $name -> prefix
  set key "[expr {$prefix in {chan_ meas_ reg_ scan_} ? $prefix : {clocks and resets}}] [lsort -unique $sides] [lsort -unique $layers]"
  dict incr edges $key
}

set report [open $::env(HANDOFF_DIR)/reports/lef_readback.txt w]
puts $report [format "macro agadir_cpm, %.3f x %.3f um, %d signal pins for %d netlist port bits" \
  $width $height $signal $port_bits]
puts $report ""
puts $report [format "%-20s %-8s %-8s %6s" group edge layer pins]
foreach key [lsort [dict keys $edges]] {
  set group [lrange $key 0 end-2]
  puts $report [format "%-20s %-8s %-8s %6d" [join $group] [lindex $key end-1] [lindex $key end] [dict get $edges $key]]
}
puts $report ""
puts $report [format "%-20s %-8s %-8s %6s" supply use layer shapes]
dict for {name values} $supplies {
  puts $report [format "%-20s %-8s %-8s %6d" $name {*}$values]
}
puts $report ""
puts $report [format "%-20s %6s" "obstruction layer" shapes]
set obstructions {}
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
dict for {layer count} $obstructions {
  puts $report [format "%-20s %6d" $layer $count]
}
close $report

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {$signal != $port_bits} { error "$signal signal pins for $port_bits port bits" }
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} { error "no $name pin" }
  lassign [dict get $supplies $name] found layers
  if {$found ne $type || $layers ne "M9"} { error "$name is $found on $layers, not $type on M9" }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $obstructions $layer]} { error "no obstruction on $layer" }
}
puts "handoff: agadir_cpm.lef reads back, $signal signal pins, VDD and VSS on M9"
