# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Mode SDC with port delays as numbers
# ----------------------------------------------------------------------------

set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set scripts [file dirname [info script]]
set source_sdc constraints/agadir_cpm_$mode.sdc
set plain_sdc  $::env(HANDOFF_DIR)/sdc/agadir_cpm_${mode}_$corner.sdc
file mkdir [file dirname $plain_sdc] $::env(HANDOFF_DIR)/reports

read_db $::env(BUILD_DIR)/final.odb
source $scripts/handoff_corner.tcl
read_spef $::env(BUILD_DIR)/final.spef

# The port budgets follow the tree, as in the final report and sign-off.
set ::clock_tree_built 1
read_sdc $source_sdc

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# The resets have no input delay, and plain OpenSTA then leaves the bound of
# their set_max_delay unchecked. The plain SDC gives each a zero input delay
# on its own clock, so that the bound applies from the pin. The same lines
# are applied here, so that the two SDCs are compared with them.
set reset_clocks {rst_n clk ctrl_rst_n ctrl_clk}
set channel [open $source_sdc]
set text [read $channel]
close $channel
set reset_lines {}
foreach {line port} [regexp -all -inline -line \
    {^set_max_delay +[\d.]+ +-ignore_clock_latency +-from +\[get_ports (\w+)\]$} $text] {
  if {![dict exists $reset_clocks $port]} { error "$source_sdc: no clock known for $port" }
  set added "set_input_delay  -clock [dict get $reset_clocks $port] 0 \[get_ports $port\]"
  dict set reset_lines $line $added
  eval $added
}
if {[dict size $reset_lines] != [dict size $reset_clocks]} { error "$source_sdc: reset bounds not found" }

source $scripts/handoff_paths.tcl
write_port_slacks $::env(HANDOFF_DIR)/reports/slack_${mode}_${corner}_source.txt 1

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------

# Each budget in the mode SDC counts from the register whose clock arrival is
# nearest the mean. OpenSTA takes that register's late arrival for -max and
# its early arrival for -min, inputs and outputs alike, so the same arrivals
# turn each budget into a delay from the edge at the clock port.
set arrivals {}
foreach {line variable clock} [regexp -all -inline -line {^set (\w+) +\[at_mean_arrival (\w+)\]$} $text] {
  set pin [dict get [at_mean_arrival $clock] -reference_pin]
  dict set arrivals $variable clock $clock
  dict set arrivals $variable pin [get_full_name $pin]
  dict set arrivals $variable max [get_property $pin arrival_max_rise]
  dict set arrivals $variable min [get_property $pin arrival_min_rise]
}
if {![dict size $arrivals]} { error "$source_sdc: no budget counts from a mean arrival" }

# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------

set output [open $plain_sdc w]
puts $output "# [string repeat - 76]"
puts $output "# [file tail $plain_sdc]"
puts $output "# [dict get {func Functional shift {Scan shift}} $mode] mode constraints at [string toupper $corner], in ps and fF"
puts $output "# [string repeat - 76]"
puts $output ""
puts $output "# Written by flow/scripts/handoff_sdc.tcl from $source_sdc"
puts $output "# on the routed block. Every port delay counts from the clock edge at the"
puts $output "# clock port. It is the budget of the mode moved by the propagated arrival"
puts $output "# at the register nearest the mean latency of its clock, added to an input"
puts $output "# delay and taken from an output delay. The late arrival sets -max and the"
puts $output "# early one -min."
puts $output "#"
puts $output [format "#   %-9s %9s %9s  %s" clock "late" "early" register]
dict for {variable values} $arrivals {
  puts $output [format "#   %-9s %9.2f %9.2f  %s" [dict get $values clock] \
    [dict get $values max] [dict get $values min] [dict get $values pin]]
}
puts $output ""

set delays 0
set in_banner 1
set clocks 0
foreach line [split $text \n] {
  if {$in_banner} {
    if {[string trim $line] eq ""} { set in_banner 0 }
    continue
  }
  if {[regexp {^source /opt/signoff/sdc.tcl$} $line] || [regexp {^set \w+ +\[at_mean_arrival \w+\]$} $line]} {
    continue
  }
  if {[regexp {^(set_(?:input|output)_delay) +\{\*\}\$(\w+) +-(max|min) +([-\d.]+)( +-add_delay)? +(\[get_ports .*\])$} \
         $line -> command variable side budget add ports]} {
    if {![dict exists $arrivals $variable]} { error "$source_sdc: unknown budget reference \$$variable" }
    set arrival [dict get $arrivals $variable $side]
    set delay [expr {[string match set_input* $command] ? $budget + $arrival : $budget - $arrival}]
    set line [format "%-16s -clock %-8s -%s %8.2f%s %s" $command [dict get $arrivals $variable clock] \
      $side $delay $add $ports]
    incr delays
  }
  if {[dict exists $reset_lines $line]} {
    puts $output $line
    puts $output "# Added for plain STA: the reset enters at the edge of its own clock, so"
    puts $output "# that the bound above applies from the pin."
    set line [dict get $reset_lines $line]
  }

  # The propagated clocks follow the last create_clock.
  if {$clocks == 1 && [string trim $line] eq ""} {
    puts $output ""
    puts $output "# The trees are built, so every clock is propagated."
    puts $output "set_propagated_clock \[all_clocks\]"
    set clocks 2
  }
  if {$clocks == 0 && [regexp {^create_clock } $line]} { set clocks 1 }
  puts $output $line
}
close $output

# A plain STA session has none of the sign-off helpers.
set channel [open $plain_sdc]
set written [read $channel]
close $channel
if {$clocks != 2} { error "$source_sdc: no create_clock ahead of a blank line" }
foreach line [split $written \n] {
  if {[string match "#*" $line]} continue
  foreach leftover [list "\$" "{*}" at_mean_arrival source] {
    if {[string first $leftover $line] >= 0} { error "$plain_sdc keeps '$leftover': $line" }
  }
}
puts "handoff: $plain_sdc, $delays port delays evaluated"
