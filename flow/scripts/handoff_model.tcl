# ----------------------------------------------------------------------------
# handoff_model.tcl
# Liberty timing model of the block at one corner
# ----------------------------------------------------------------------------

set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set scripts [file dirname [info script]]
set work    $::env(HANDOFF_DIR)/work
file mkdir $work

source $scripts/handoff_corner.tcl
read_verilog $::env(HANDOFF_DIR)/agadir_cpm.v
link_design agadir_cpm
read_spef $::env(HANDOFF_DIR)/agadir_cpm.spef

# The model is written without set_driving_cell, since the top drives the
# model's pins with its own cells. Each input, clocks included, gets instead
# the slew that the SDC's driver gives it in the flat design. With an ideal
# edge at the clock port, the first buffers of the tree were faster than
# under the driver's 150 ps, and every arc was optimistic by up to 23 ps.
set channel [open $::env(HANDOFF_DIR)/sdc/agadir_cpm_${mode}_$corner.sdc]
set text [read $channel]
close $channel
set model_sdc $work/agadir_cpm_${mode}_${corner}_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [regsub -all -line {^set_driving_cell .*$} $text ""]
puts $channel "\n# Slews of the flat design at its inputs"
set slews [open $::env(HANDOFF_DIR)/reports/slews_${mode}_$corner.txt]
while {[gets $slews line] >= 0} {
  lassign $line drive port max_rise max_fall min_rise min_fall
  if {$drive ne "sdc"} continue
  foreach {side edge slew} [list max rise $max_rise max fall $max_fall min rise $min_rise min fall $min_fall] {
    puts $channel [format "set_input_transition -%s -%s %8.3f \[get_ports {%s}\]" $side $edge $slew $port]
  }
}
close $slews
close $channel
read_sdc $model_sdc

write_timing_model -library_name agadir_cpm_${mode}_$corner -cell_name agadir_cpm \
  $::env(HANDOFF_DIR)/agadir_cpm_${mode}_$corner.lib

# ----------------------------------------------------------------------------
# Derates in the check arcs
# ----------------------------------------------------------------------------

# write_timing_model leaves set_timing_derate out. A top's own cell derate
# acts on the clock-to-output and latency arcs as on any cell, but never on
# a setup or hold value, so those are taken from the derated flat timing
# here. With a zero input delay and no uncertainty, a setup value is the
# period less the worst slack from the port to the arc's clock, and a hold
# value the worst hold slack negated. Under a set_max_delay with the
# period as its bound, as for the resets, the setup value is then the data
# delay and the setup time, which keeps the bound right in a top.
set model_file $::env(HANDOFF_DIR)/agadir_cpm_${mode}_$corner.lib
set channel [open $model_file]
set model [read $channel]
close $channel

# The check arcs of each input, by clock
set related {}
set pin ""
set clock ""
foreach line [split $model \n] {
  regexp {^\s*pin\("(.+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} { set clock "" }
  regexp {^\s*related_pin : "(\w+)";} $line -> clock
  if {[regexp {^\s*timing_type : ((?:setup|hold)_rising);} $line -> type]} {
    dict lappend related $pin $clock $type
  }
}

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
dict for {pin arcs} $related {
  set add {}
  foreach clock [lsort -unique [dict keys $arcs]] {
    set_input_delay 0 -clock $clock {*}$add [get_ports $pin]
    set add -add_delay
  }
}

source $scripts/handoff_paths.tcl
set values {}
set kept {}
dict for {pin arcs} $related {
  foreach {clock type} $arcs {
    set period [get_property [get_clocks $clock] period]
    set check [dict get {setup_rising setup hold_rising hold} $type]
    foreach edge {rise fall} {
      set worst [worst_arc [get_ports $pin] $check $edge $clock]
      if {![llength $worst]} {
        lappend kept "$pin $check $edge"
        continue
      }
      set slack [lindex $worst 0]
      dict set values $pin $clock $type $edge [expr {$check eq "setup" ? $period - $slack : -$slack}]
    }
  }
}

# Each rise_constraint or fall_constraint of an input gets its value. An
# arc that the flat design does not time, such as the hold of a reset under
# its false path, keeps the written value.
set patched 0
set lines {}
set pin ""
set clock ""
set type ""
set edge ""
foreach line [split $model \n] {
  regexp {^\s*pin\("(.+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} { set clock "" }
  regexp {^\s*related_pin : "(\w+)";} $line -> clock
  regexp {^\s*timing_type : (\w+);} $line -> type
  regexp {^\s*(rise|fall)_constraint} $line -> edge
  if {[regexp {^(\s*values\(")[-\d.]+("\);)$} $line -> head tail] && [dict exists $values $pin $clock $type $edge]} {
    set line [format "%s%.5f%s" $head [dict get $values $pin $clock $type $edge] $tail]
    incr patched
  }
  lappend lines $line
}
set expected [expr {[llength [join [dict values $related]]] - [llength $kept]}]
if {$patched != $expected} { error "$patched check values patched, $expected expected" }

set model [join $lines \n]
set channel [open $model_file w]
puts -nonewline $channel $model
close $channel
puts "handoff: $model_file, $patched check values from the derated flat timing, [llength $kept] kept ([join $kept {, }])"

# ----------------------------------------------------------------------------
# Early clock-to-output
# ----------------------------------------------------------------------------

# An arc holds one delay, and write_timing_model gives each output the
# delay of its longest path, which a top would also take for hold. The early
# model differs only there: each clock-to-output table is moved by the
# underated gap between the shortest and the longest path to its output at
# the load of the SDC. The top reads it with read_liberty -min.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram_256x64]
if {![regexp -line {^set_load +([\d.]+) +\[all_outputs\]$} $text -> output_load]} {
  error "no output load in the SDC"
}

proc output_arrival {port edge delay} {
  set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay] 0]
  if {$path eq ""} { error "no $delay path to $port" }
  return [get_property [lindex [get_property $path points] end] arrival]
}

set early {}
set worst_mismatch 0.0
set pin ""
set type ""
set table ""
set index {}
foreach line [split $model \n] {
  regexp {^\s*pin\("(.+)"\)} $line -> pin
  regexp {^\s*timing_type : (\w+);} $line -> type
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  regexp {^\s*index_1\("([^"]+)"\)} $line -> index
  if {$type eq "rising_edge" && $table in {cell_rise cell_fall} && [regexp {^\s*values\("([^"]+)"\)} $line -> row]} {
    set edge [string range $table 5 end]
    set longest  [output_arrival $pin $edge max]
    set shortest [output_arrival $pin $edge min]
    dict set early $pin $table [expr {$shortest - $longest}]

    # The longest path at the SDC's load must sit on the table.
    set loads  [split [string map {" " ""} $index] ,]
    set delays [split [string map {" " ""} $row] ,]
    for {set i 1} {$i < [llength $loads] - 1 && [lindex $loads $i] < $output_load} {incr i} {}
    set x0 [lindex $loads [expr {$i - 1}]]
    set x1 [lindex $loads $i]
    set y0 [lindex $delays [expr {$i - 1}]]
    set y1 [lindex $delays $i]
    set on_table [expr {$y0 + ($y1 - $y0) * ($output_load - $x0) / ($x1 - $x0)}]
    set worst_mismatch [expr {max($worst_mismatch, abs($on_table - $longest))}]
  }
}
if {$worst_mismatch > 1.0} {
  error "longest output path off its table by [format %.2f $worst_mismatch] ps"
}

set lines {}
set moved 0
set type ""
set table ""
foreach line [split $model \n] {
  regexp {^\s*pin\("(.+)"\)} $line -> pin
  regexp {^\s*timing_type : (\w+);} $line -> type
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  if {[regexp {^library \((\w+)\)} $line -> name]} {
    set line "library (${name}_min) \{"
  }
  if {$type eq "rising_edge" && [dict exists $early $pin $table] &&
      [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head row tail]} {
    set shift [dict get $early $pin $table]
    set row [join [lmap delay [split [string map {" " ""} $row] ,] {format %.5f [expr {$delay + $shift}]}] ", "]
    set line $head$row$tail
    incr moved
  }
  lappend lines $line
}
if {$moved != [expr {2 * [dict size $early]}]} { error "$moved early tables written for [dict size $early] outputs" }

set channel [open [file rootname $model_file]_min.lib w]
puts -nonewline $channel [join $lines \n]
close $channel
puts [format "handoff: early model, %d outputs, longest paths within %.2f ps of their tables" \
  [dict size $early] $worst_mismatch]
