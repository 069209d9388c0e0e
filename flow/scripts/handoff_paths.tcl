# ----------------------------------------------------------------------------
# handoff_paths.tcl
# Worst slack of every port arc
# ----------------------------------------------------------------------------

proc on_sram {pins} {
  foreach cell [get_cells -quiet -of_objects $pins] {
    if {[get_property $cell ref_name] eq "fakeram_256x64"} { return sram }
  }
  return -
}

proc clock_sources {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  return $sources
}

# Signal ports, clock sources left out.
proc data_ports {} {
  set sources [clock_sources]
  set ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output} && [get_full_name $port] ni $sources} {
      lappend ports $port
    }
  }
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports]
}

# ----------------------------------------------------------------------------
# Drive range
# ----------------------------------------------------------------------------

# A top may drive each input, clocks included, with any edge from that of
# BUFx16f_ASAP7_75t_R to that of the SDC's driver. Each arc depends on the
# edge at its clock port and at its own port, so the models are held to the
# flat design at the four corners of that range: {clock cell, data cell}.
proc drive_range {sdc_text} {
  if {![regexp -line {^set_driving_cell -lib_cell (\S+) -pin Y \[all_inputs\]$} $sdc_text -> slow]} {
    error "no set_driving_cell on all inputs in the SDC"
  }
  set sharp BUFx16f_ASAP7_75t_R
  return [list sdc [list $slow $slow] sharp [list $sharp $sharp] \
            sharp_clock [list $sharp $slow] sharp_data [list $slow $sharp]]
}

proc apply_drive {clock_cell data_cell} {
  set sources [clock_sources]
  foreach port [all_inputs] {
    set cell [expr {[get_full_name $port] in $sources ? $clock_cell : $data_cell}]
    set_driving_cell -lib_cell $cell -pin Y $port
  }
}

# Worst path of one port arc: {slack sram}, or nothing where the arc has no
# constrained path. An input is timed against each capture clock alone,
# since the worst path of a port can hide a bound to the other clock.
proc worst_arc {port check edge clock} {
  set delay [dict get {setup max hold min} $check]
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay \
                 -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {}
  foreach path $paths {
    set found [get_property $path endpoint_clock]
    if {$found eq "" || [get_name $found] ne $clock} continue
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [on_sram [list [get_property $path startpoint] [get_property $path endpoint]]]]
    }
  }
  return $worst
}

# One line an arc: port, check, edge at the port, clock of the check, worst
# slack in ps, and "sram" where that path starts or ends at an SRAM pin,
# whose typical-only view makes the figure an estimate. A port and check
# with no constrained path is written as such, never skipped. On the flat
# design the worst paths of the whole block lead the list.
proc write_port_slacks {file {flat 0}} {
  set channel [open $file w]
  if {$flat} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
      set ends [list [get_property $path startpoint] [get_property $path endpoint]]
      puts $channel [format "%-16s %-5s %-4s %-8s %10.2f %s %s" design $check - - \
        [get_property $path slack] [on_sram $ends] [get_full_name [get_property $path endpoint]]]
    }
  }
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach port [data_ports] {
    set name [get_full_name $port]
    foreach check {setup hold} {
      foreach edge {rise fall} {
        set timed 0
        foreach clock $clocks {
          set worst [worst_arc $port $check $edge $clock]
          if {![llength $worst]} continue
          puts $channel [format "%-16s %-5s %-4s %-8s %10.2f %s" $name $check $edge $clock {*}$worst]
          incr timed
        }
        if {!$timed} {
          puts $channel [format "%-16s %-5s %-4s %-8s %10s" $name $check $edge - unconstrained]
        }
      }
    }
  }
  close $channel
}
