# ----------------------------------------------------------------------------
# pin_table.tcl
# Outline, pin and supply tables from a database
# ----------------------------------------------------------------------------

# Run as BUILD_DIR=... PIN_DB=final.odb PIN_TABLE=out.rst openroad -exit pin_table.tcl
set build_dir $::env(BUILD_DIR)
set db_name   [expr {[info exists ::env(PIN_DB)] ? $::env(PIN_DB) : "final.odb"}]
read_db $build_dir/$db_name

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { return [format "%.3f" [ord::dbu_to_microns $value]] }

# Written to PIN_TABLE when it is given, else to the log.
if {[info exists ::env(PIN_TABLE)]} {
  set out [open $::env(PIN_TABLE) w]
} else {
  set out stdout
}

# One reStructuredText table: a list of rows, the first being the heading.
proc write_table {out rows} {
  set widths {}
  foreach row $rows {
    for {set i 0} {$i < [llength $row]} {incr i} {
      set length [string length [lindex $row $i]]
      if {$i >= [llength $widths]} {
        lappend widths $length
      } elseif {$length > [lindex $widths $i]} {
        lset widths $i $length
      }
    }
  }
  set rule {}
  foreach width $widths { lappend rule [string repeat = $width] }
  set rule [join $rule "  "]
  puts $out $rule
  set first 1
  foreach row $rows {
    set cells {}
    for {set i 0} {$i < [llength $widths]} {incr i} {
      lappend cells [format "%-*s" [lindex $widths $i] [lindex $row $i]]
    }
    puts $out [string trimright [join $cells "  "]]
    if {$first} { puts $out $rule; set first 0 }
  }
  puts $out $rule
  puts $out ""
}

puts $out ".. Written by flow/scripts/pin_table.tcl from $build_dir/$db_name."
puts $out ""

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set macro_count 0
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    lappend macro_masters [[$inst getMaster] getName]
  }
}
write_table $out [list \
  {Item Value} \
  [list die "[um [$die dx]] x [um [$die dy]] um, origin at (0, 0)"] \
  [list core "[um [$core dx]] x [um [$core dy]] um at ([um [$core xMin]], [um [$core yMin]])"] \
  [list "die area" [format "%.1f um2" [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]] \
  [list macros "$macro_count, [join [lsort -unique $macro_masters] {, }]"]]

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# Every signal pin is one box on the die edge. The position is the centre of
# the box along its edge, x on the south and north edges, y on the others.
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set boxes [$bterm getBPins]
  set box   [lindex [[lindex $boxes 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {$side in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set direction [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  set shape "[um [$box getDX]] x [um [$box getDY]]"
  set name [$bterm getName]
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit -1
  }
  lappend pins [list $bus $bit $side $layer $direction $shape $position]
}

# Bits of one bus in bit order, each the same distance along one edge from
# the bit before, are merged into one row when there are three or more.
set pins [lsort -index 0 [lsort -integer -index 1 $pins]]
set runs {}
foreach pin $pins {
  lassign $pin bus bit side layer direction shape position
  if {[llength $runs] > 0} {
    set run [lindex $runs end]
    lassign [lindex $run end] last_bus last_bit last_side last_layer
    set last_position [lindex $run end 6]
    set step [expr {$position - $last_position}]
    set run_step [expr {[llength $run] > 1 ? [lindex $run end 6] - [lindex $run end-1 6] : $step}]
    if {$bit >= 0 && $bus eq $last_bus && $bit == $last_bit + 1 && $side eq $last_side \
        && $layer eq $last_layer && $step != 0 && $step == $run_step} {
      lset runs end [linsert $run end $pin]
      continue
    }
  }
  lappend runs [list $pin]
}

# Rows go by edge, then along the edge.
set side_order {west 0 east 1 south 2 north 3}
set rows {}
foreach run $runs {
  if {[llength $run] < 3} {
    foreach pin $run { lappend rows [list [dict get $side_order [lindex $pin 2]] [lindex $pin 6] $pin $pin 0] }
  } else {
    set first [lindex $run 0]
    set step  [expr {[lindex $run 1 6] - [lindex $first 6]}]
    lappend rows [list [dict get $side_order [lindex $first 2]] [lindex $first 6] $first [lindex $run end] $step]
  }
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]

set table [list {Port Dir Side Layer "Shape (um)" "Position (um)" "Pitch (um)"}]
foreach row $rows {
  lassign $row side_key along first last step
  lassign $first bus first_bit side layer direction shape first_position
  set last_bit      [lindex $last 1]
  set last_position [lindex $last 6]
  set axis [expr {$side in {west east} ? "y" : "x"}]
  if {$first_bit < 0} {
    set name "``$bus``"
  } elseif {$first_bit == $last_bit} {
    set name "``$bus\[$first_bit\]``"
  } else {
    set name "``$bus\[$last_bit:$first_bit\]``"
  }
  if {$step == 0} {
    set where "$axis [um $first_position]"
    set pitch ""
  } else {
    set where "$axis [um $first_position] to [um $last_position]"
    set pitch [um [expr {abs($step)}]]
  }
  lappend table [list $name $direction $side $layer $shape $where $pitch]
}
write_table $out $table

# ----------------------------------------------------------------------------
# Supply pins and grid
# ----------------------------------------------------------------------------

# One row for each net, layer and direction of its pin shapes.
set table [list {Net Layer Dir Straps "Width (um)" "Length (um)" "First at (um)" "Pitch (um)"}]
foreach net_name {VDD VSS} {
  set groups [dict create]
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getDX] < [$box getDY]} {
        set key [list [[$box getTechLayer] getName] V]
        dict lappend groups $key [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX] [$box getDY]]
      } else {
        set key [list [[$box getTechLayer] getName] H]
        dict lappend groups $key [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box getDY] [$box getDX]]
      }
    }
  }
  dict for {key straps} $groups {
    lassign $key layer direction
    set straps [lsort -integer -index 0 $straps]
    set pitch ""
    if {[llength $straps] > 1} {
      set pitch [um [expr {[lindex $straps 1 0] - [lindex $straps 0 0]}]]
    }
    set axis [expr {$direction eq "V" ? "x" : "y"}]
    lappend table [list $net_name $layer $direction [llength $straps] \
      [um [lindex $straps 0 1]] [um [lindex $straps 0 2]] "$axis [um [lindex $straps 0 0]]" $pitch]
  }
}
write_table $out $table

# Stripes of each layer, counted on VDD. A stripe over a macro is one that
# lies inside a macro's outline widened by 3 um, where the macro grid sits.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu 3.0]
  lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc over_macro {box macro_boxes} {
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { return 1 }
  }
  return 0
}

set stripes [dict create]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getWireShapeType] ni {STRIPE FOLLOWPIN}} continue
    set horizontal [expr {[$box getDX] > [$box getDY]}]
    set key [list [[$box getTechLayer] getName] [expr {$horizontal ? "H" : "V"}] \
      [expr {$horizontal ? [$box getDY] : [$box getDX]}] \
      [expr {[over_macro $box $macro_boxes] ? "over macros" : "core"}]]
    dict lappend stripes $key [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  }
}

# The pitch is the most common distance between neighbouring stripes of one
# net. A stripe cut by a macro gives two shapes at one position, taken once.
set table [list {Layer Dir "Width (um)" "Pitch (um)" Where}]
foreach key [lsort -dictionary [dict keys $stripes]] {
  lassign $key layer direction width where
  set centres [lsort -integer -unique [dict get $stripes $key]]
  set steps [dict create]
  for {set i 1} {$i < [llength $centres]} {incr i} {
    dict incr steps [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
  }
  set pitch ""
  set best 0
  dict for {step seen} $steps {
    if {$seen > $best} { set pitch [um $step]; set best $seen }
  }
  lappend table [list $layer $direction [um $width] $pitch $where]
}
write_table $out $table

if {$out ne "stdout"} { close $out }
