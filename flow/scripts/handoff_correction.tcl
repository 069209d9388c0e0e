# ----------------------------------------------------------------------------
# handoff_correction.tcl
# Per-arc correction of a timing model against flat timing
# ----------------------------------------------------------------------------

set mode      $::env(HANDOFF_MODE)
set corner    $::env(HANDOFF_CORNER)
set scripts   [file dirname [info script]]
set reports   $::env(HANDOFF_DIR)/reports
set work      $::env(HANDOFF_DIR)/work
set model_dir $::env(HANDOFF_DIR)
set library   agadir_cpm_${mode}_$corner

source $scripts/handoff_wrapper.tcl
source $scripts/handoff_paths.tcl
set drives [drive_range $text]
dict for {drive cells} $drives {
  apply_drive {*}$cells
  write_port_slacks $work/slack_${mode}_${corner}_uncorrected_$drive.txt
}

proc read_slacks {file} {
  set slacks {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line port check edge clock slack
    if {$port ne "design" && $slack ne "unconstrained"} { dict set slacks [list $port $check $edge $clock] $slack }
  }
  close $channel
  return $slacks
}

# ----------------------------------------------------------------------------
# Shift of each optimistic arc
# ----------------------------------------------------------------------------

# At the port slews the models stay up to 6.6 ps optimistic at SS, because
# an ideal ramp at the clock port delays the first tree buffer more than the
# driver's own waveform. A sharper clock edge from the top makes this worse
# for input setup and output hold. Each arc is therefore taken at every
# corner of the drive range, and where the model gives more slack than the
# flat design at any of them, moved by the largest excess and a guard of
# 0.05 ps. A setup or hold value is raised in both models. A clock-to-output
# table is raised in the late model for setup and lowered in the early model
# for hold, divided by the SDC's cell derate, which the top applies to it.
set guard 0.05
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side +(\\S+) +-cell_delay" $text -> derate($side)]} {
    error "no $side cell derate in the SDC"
  }
}

set excesses {}
foreach drive [dict keys $drives] {
  set flat  [read_slacks $reports/slack_${mode}_${corner}_plain_$drive.txt]
  set model [read_slacks $work/slack_${mode}_${corner}_uncorrected_$drive.txt]
  set optimistic 0
  set largest 0.0
  dict for {key flat_slack} $flat {
    if {![dict exists $model $key]} { error "$drive drive: no path through the model for {$key}" }
    set excess [expr {[dict get $model $key] - $flat_slack}]
    if {$excess > 0} {
      incr optimistic
      set largest [expr {max($largest, $excess)}]
    }
    if {![dict exists $excesses $key] || $excess > [dict get $excesses $key]} {
      dict set excesses $key $excess
    }
  }
  puts [format "handoff: %s, %s drive, %d of %d arcs optimistic before correction, by up to %.2f ps" \
    $library $drive $optimistic [dict size $flat] $largest]
}

set shifts {}
set moved_arcs 0
dict for {key excess} $excesses {
  if {$excess <= 0} continue
  lassign $key port check edge clock
  incr moved_arcs
  set amount [expr {$excess + $guard}]
  if {[get_property [get_ports $port] direction] eq "input"} {
    foreach suffix {"" _min} {
      dict set shifts $suffix [list $port $clock ${check}_rising ${edge}_constraint] $amount
    }
  } elseif {$check eq "setup"} {
    dict set shifts "" [list $port $clock rising_edge cell_$edge] [expr {$amount / $derate(late)}]
  } else {
    dict set shifts _min [list $port $clock rising_edge cell_$edge] [expr {-$amount / $derate(early)}]
  }
}

foreach suffix {"" _min} {
  set file $model_dir/$library$suffix.lib
  set wanted [expr {[dict exists $shifts $suffix] ? [dict get $shifts $suffix] : {}}]
  set channel [open $file]
  set text [read $channel]
  close $channel

  set lines {}
  set moved {}
  set pin ""
  set clock ""
  set type ""
  set table ""
  foreach line [split $text \n] {
    regexp {^\s*pin\("(.+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} { set clock "" }
    regexp {^\s*related_pin : "(\w+)";} $line -> clock
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\((?:scalar|template_\d+)\)} $line -> table
    set key [list $pin $clock $type $table]
    if {[dict exists $wanted $key] && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head row tail]} {
      set amount [dict get $wanted $key]
      set row [join [lmap value [split [string map {" " ""} $row] ,] {format %.5f [expr {$value + $amount}]}] ", "]
      set line $head$row$tail
      lappend moved $key
    }
    lappend lines $line
  }
  foreach key [dict keys $wanted] {
    if {$key ni $moved} { error "[file tail $file]: no table for {$key}" }
  }
  set channel [open $file w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

puts "handoff: $library, $moved_arcs of [dict size $excesses] arcs moved"
