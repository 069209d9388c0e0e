# ----------------------------------------------------------------------------
# scan_trace.tcl
# Scan chain lengths and inversions read from a netlist
# ----------------------------------------------------------------------------

set models [lassign $argv netlist chains_file shift_netlist]

set file [open $netlist]
set text [read $file]
close $file
regsub -all -line {//.*$} $text {} text

proc plain {name} { return [string trim [string trimleft [string trim $name] "\\"]] }

# ----------------------------------------------------------------------------
# Nets joined by assign
# ----------------------------------------------------------------------------

set statements [split $text ";"]
set alias [dict create]
foreach statement $statements {
  if {[regexp {^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$} $statement -> left right]} {
    dict set alias [plain $left] [plain $right]
  }
}

proc net_of {name} {
  global alias
  set name [plain $name]
  set hops 0
  while {[dict exists $alias $name] && [incr hops] < 100} { set name [dict get $alias $name] }
  return $name
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

# Output pins of every cell, from the first port declaration of its model
foreach model $models {
  set file [open $model]
  foreach {- cell outputs} [regexp -all -inline {module\s+(\w+)\s*\([^)]*\);\s*output\s+([^;]+);} [read $file]] {
    set outputs_of($cell) [split [string map {" " "" "\t" ""} $outputs] ,]
  }
  close $file
}

set scan_flops {}
set clock_gates {}
set index 0
foreach statement $statements {
  incr index
  if {![regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> cell inst body]} continue
  if {$cell in {module input output inout wire assign}} continue
  set inst [plain $inst]
  set cell_of($inst) $cell
  set statement_of($index) $inst
  set outputs [expr {[info exists outputs_of($cell)] ? $outputs_of($cell) : {}}]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^(){}]*)\)} $body] {
    if {[string trim $net] eq ""} continue
    set net [net_of $net]
    set pin_net($inst,$pin) $net
    lappend pins_on($net) [list $inst $pin]
    if {$pin in $outputs} {
      lappend drivers($net) $inst
    } else {
      lappend inputs_of($inst) $net
    }
  }
  if {[string match SDFH* $cell]} { lappend scan_flops $inst }
  if {[string match ICG* $cell]}  { lappend clock_gates $inst }
}

proc buffer_like {cell} { return [regexp {^(BUF|HB|INV)} $cell] }

for {set chain 0} {$chain < 8} {incr chain} {
  set port_of([net_of scan_out\[$chain\]]) scan_out\[$chain\]
}

# Scan inputs and scan outputs reached from a net through buffers and
# inverters, each with the inversions on the way.
proc scan_loads {net} {
  global pins_on cell_of pin_net port_of
  set found {}
  set frontier [list $net 0]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net inverted]
    if {[info exists port_of($net)]} { lappend found [list $port_of($net) $inverted] }
    if {![info exists pins_on($net)]} continue
    foreach load $pins_on($net) {
      lassign $load inst pin
      set cell $cell_of($inst)
      if {$pin eq "SI" && [string match SDFH* $cell]} {
        lappend found [list $inst $inverted]
      } elseif {$pin eq "A" && [buffer_like $cell] && [info exists pin_net($inst,Y)]} {
        lappend frontier $pin_net($inst,Y) [expr {$inverted ^ [string match INV* $cell]}]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set failures 0
set on_chain [dict create]
set report [open $chains_file w]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [net_of scan_in\[$chain\]]
  set length 0
  set inverted 0
  set problem ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after $length flops on $net"
      break
    }
    lassign [lindex $loads 0] target inversion
    set inverted [expr {$inverted ^ $inversion}]
    if {$target eq "scan_out\[$chain\]"} {
      if {!$length} { set problem "scan_in reaches scan_out through no flop" }
      break
    }
    if {![info exists cell_of($target)]} {
      set problem "reaches $target after $length flops"
      break
    }
    if {[dict exists $on_chain $target]} {
      set problem "$target already on chain [dict get $on_chain $target]"
      break
    }
    dict set on_chain $target $chain
    incr length
    set inverted [expr {!$inverted}]
    if {![info exists pin_net($target,QN)]} {
      set problem "$target has no QN net"
      break
    }
    set net $pin_net($target,QN)
  }
  if {$problem ne ""} {
    puts "chain $chain  not traced: $problem"
    puts $report "$chain -1 0"
    incr failures
  } else {
    puts [format "chain %d  %5d flops, scan_out %s" $chain $length \
      [expr {$inverted ? "inverted" : "upright"}]]
    puts $report "$chain $length $inverted"
  }
}
close $report

set loose [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {![llength $scan_flops]} {
  puts "FAIL  chain_cover    no scan flops in the netlist"
  incr failures
} elseif {$loose} {
  puts "FAIL  chain_cover    $loose of [llength $scan_flops] scan flops on no chain"
  incr failures
} else {
  puts "PASS  chain_cover    [llength $scan_flops] scan flops, each on one chain"
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# SE of every scan flop and clock gate must be scan_en itself, through
# buffers or an even number of inverters.
proc from_scan_enable {net} {
  global pins_on cell_of pin_net
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq [net_of scan_en]} { return [expr {!$inverted}] }
    set driver ""
    foreach load [expr {[info exists pins_on($net)] ? $pins_on($net) : {}}] {
      lassign $load inst pin
      if {$pin eq "Y" && [buffer_like $cell_of($inst)]} { set driver $inst }
    }
    if {$driver eq "" || ![info exists pin_net($driver,A)]} { return 0 }
    set inverted [expr {$inverted ^ [string match INV* $cell_of($driver)]}]
    set net $pin_net($driver,A)
  }
  return 0
}

set wrong {}
foreach inst [concat $scan_flops $clock_gates] {
  set net [expr {[info exists pin_net($inst,SE)] ? $pin_net($inst,SE) : ""}]
  if {![info exists enabled($net)]} { set enabled($net) [from_scan_enable $net] }
  if {!$enabled($net)} { lappend wrong "$inst SE on '$net'" }
}
if {![llength $scan_flops]} {
  puts "FAIL  scan_enable    nothing to check"
  incr failures
} elseif {[llength $wrong]} {
  puts "FAIL  scan_enable    [llength $wrong] not on scan_en, first [lindex $wrong 0]"
  incr failures
} else {
  puts "PASS  scan_enable    [llength $scan_flops] scan flops and [llength $clock_gates] clock gates on scan_en"
}

# ----------------------------------------------------------------------------
# Netlist for the shift
# ----------------------------------------------------------------------------

# With scan_en high no flop takes D, so the logic that reaches only D pins is
# left out, which makes the run about three times shorter. Every cell that
# drives a clock, scan or enable pin of a flop or clock gate, or a scan
# output, is kept with its whole input cone.
set keep [dict create]
set frontier {}
foreach inst [concat $scan_flops $clock_gates] {
  dict set keep $inst 1
  foreach pin {CLK SI SE ENA} {
    if {[info exists pin_net($inst,$pin)]} { lappend frontier $pin_net($inst,$pin) }
  }
}
for {set chain 0} {$chain < 8} {incr chain} { lappend frontier [net_of scan_out\[$chain\]] }
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  if {[info exists visited($net)] || ![info exists drivers($net)]} continue
  set visited($net) 1
  foreach inst $drivers($net) {
    if {[dict exists $keep $inst]} continue
    dict set keep $inst 1
    if {[info exists inputs_of($inst)]} { lappend frontier {*}$inputs_of($inst) }
  }
}

set out [open $shift_netlist w]
set index 0
foreach statement $statements {
  incr index
  if {[info exists statement_of($index)] && ![dict exists $keep $statement_of($index)]} continue
  puts -nonewline $out [expr {$index < [llength $statements] ? "$statement;" : $statement}]
}
close $out
puts "shift netlist  [dict size $keep] of [array size cell_of] cells kept"

exit [expr {$failures ? 1 : 0}]
