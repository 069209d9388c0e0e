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

# Signal ports, clock sources left out.
proc data_ports {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output} && [get_full_name $port] ni $sources} {
      lappend ports $port
    }
  }
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports]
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
