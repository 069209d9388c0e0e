# ----------------------------------------------------------------------------
# handoff_paths.tcl
# Worst slack of each port group
# ----------------------------------------------------------------------------

set port_groups {
  chan_valid in    chan_data in     chan_ready out
  meas_ready in    meas_valid out   meas_data out
  reg_req in       reg_write in     reg_addr in      reg_wdata in
  reg_ack out      reg_rdata out    reg_irq out
  scan_in in       scan_out out
}

proc on_sram {pins} {
  foreach cell [get_cells -quiet -of_objects $pins] {
    if {[get_property $cell ref_name] eq "fakeram_256x64"} { return sram }
  }
  return -
}

proc reaches_sram {ports direction} {
  set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64" *]
  if {![llength $macros]} { return - }
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -to $macros -path_delay max]
  } else {
    set paths [find_timing_paths -from $macros -to $ports -path_delay max]
  }
  return [expr {[llength $paths] ? "sram" : "-"}]
}

# One line a group and check: the worst slack in ps, the port at its end,
# and "sram" where a path of the group starts or ends at an SRAM pin, whose
# typical-only view makes the figure an estimate. A group with no
# constrained path is written as such, never skipped. On the flat design the
# worst paths of the whole block lead the list.
proc write_port_slacks {file {flat 0}} {
  set channel [open $file w]
  if {$flat} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
      set ends [list [get_property $path startpoint] [get_property $path endpoint]]
      puts $channel [format "%-10s %-5s %10.2f %s %s" design $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [on_sram $ends]]
    }
  }
  foreach {group direction} $::port_groups {
    set ports [get_ports -quiet $group]
    if {![llength $ports]} { error "no port matches $group" }
    set sram [expr {$flat ? [reaches_sram $ports $direction] : "-"}]
    foreach {check delay} {setup max hold min} {
      if {$direction eq "in"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -sort_by_slack]
      } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -sort_by_slack]
      }
      set path [lindex $paths 0]
      if {$path eq ""} {
        puts $channel [format "%-10s %-5s %10s" $group $check unconstrained]
        continue
      }
      set port [expr {$direction eq "in" ? [get_property $path startpoint] : [get_property $path endpoint]}]
      puts $channel [format "%-10s %-5s %10.2f %s %s" $group $check [get_property $path slack] \
        [get_full_name $port] $sram]
    }
  }
  close $channel
}
