# ----------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement and scan stitching
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_pdn.odb
source [file dirname [info script]]/corners.tcl

# A constraint that matches nothing stops the flow.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^.*(not found|no valid objects).*$} $sdc_log line]} {
  utl::error FLW 303 "constraint matches nothing: $line"
}

set block [ord::get_db_block]
proc dbu {value} { return [ord::dbu_to_microns $value] }

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Synthesis buffers are dropped so that timing-driven placement can rebuffer
# along the real wires.
remove_buffers

global_placement -timing_driven -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {net} {
  global clock_of_net
  set start [$net getName]
  if {[info exists clock_of_net($start)]} { return $clock_of_net($start) }
  set port ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { set port [[lindex $bterms 0] getName]; break }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_of_net($start) $port
  return $port
}

proc flop_clock {inst} {
  return [clock_port [[$inst findITerm CLK] getNet]]
}

# A synchronizer's first stage: the cone behind D, a few gates deep, is fed
# from a flop of another clock or an asynchronous input, and from no flop of
# its own clock. Held data captured under a local enable is not one.
proc first_stage {inst clock depth} {
  global asynchronous_inputs
  set foreign 0
  set frontier [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] ni $asynchronous_inputs} { return 0 }
        set foreign 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match SDFH* [[$driver getMaster] getName]]} {
          if {[flop_clock $driver] eq $clock} { return 0 }
          set foreign 1
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $foreign
}

# The one flop whose D the QN output reaches through buffers and inverters.
proc next_stage {inst} {
  set frontier [list [[$inst findITerm QN] getNet]]
  set stages {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[llength [$net getBTerms]]} { return "" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set cell [[$load getMaster] getName]
      if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "D"} {
        lappend stages $load
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        lappend frontier [[$load findITerm Y] getNet]
      } else {
        return ""
      }
    }
  }
  if {[llength $stages] == 1} { return [lindex $stages 0] }
  return ""
}

# rst_n and ctrl_rst_n feed only their reset synchronizers.
set asynchronous_inputs {rst_n ctrl_rst_n}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}

# A synchronizer's first stage is stitched right before its second stage, so
# that its output reaches nothing but that stage. Held data under a clock
# gate looks the same from its input but fans out, and is left unpaired.
set first_stage_of [dict create]
set in_pair [dict create]
set unpaired {}
foreach inst $flops {
  set clock [flop_clock $inst]
  if {![first_stage $inst $clock 3]} continue
  set second [next_stage $inst]
  if {$second eq "" || [flop_clock $second] ne $clock} {
    lappend unpaired [$inst getName]
    continue
  }
  dict set first_stage_of [$second getName] $inst
  dict set in_pair [$inst getName] 1
}

# Units to order: a flop, or a synchronizer pair at its second stage, kept
# by clock root and by the clock net at the flop, which is a clock gate's
# output or the root itself.
set by_branch [dict create]
foreach inst $flops {
  if {[dict exists $in_pair [$inst getName]]} continue
  set members [list $inst]
  if {[dict exists $first_stage_of [$inst getName]]} {
    set members [list [dict get $first_stage_of [$inst getName]] $inst]
  }
  lassign [$inst getLocation] x y
  set clock [flop_clock $inst]
  if {$clock ni {ctrl_clk clk}} {
    utl::error FLW 301 "[$inst getName] is clocked from '$clock', which has no chain"
  }
  set branch [[[$inst findITerm CLK] getNet] getName]
  dict lappend by_branch [list $clock $branch] [list [dbu $x] [dbu $y] $members]
}
set units [dict create ctrl_clk {} clk {}]
dict for {key members} $by_branch {
  lassign $key clock branch
  dict set units $clock $branch $members
}

# Each branch is walked in bands, alternately up and down the die, with the
# band height set so that the walk is about as long as it is wide. Branches
# follow one another west to east by their centre, so that a chain steps
# from one gate's leaves to another's only at branch ends. Neighbours on
# one branch see little skew, which keeps the shift paths out of hold repair.
proc snake {units upward} {
  set xs [lmap unit $units { lindex $unit 0 }]
  set ys [lmap unit $units { lindex $unit 1 }]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(4.32, sqrt(2.0 * $width * $height / [llength $units]))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set entries {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int(($y - $bottom) / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    if {!$upward} { set row [expr {-$row}] }
    lappend entries [list $row $key $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] { lindex $entry 2 }]
}

proc branch_order {branches} {
  set centres {}
  dict for {branch units} $branches {
    set xs [lmap unit $units { lindex $unit 0 }]
    lappend centres [list $branch [expr {[tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0}]]
  }
  set order {}
  set upward 1
  foreach entry [lsort -real -index 1 $centres] {
    set order [concat $order [snake [dict get $branches [lindex $entry 0]] $upward]]
    set upward [expr {!$upward}]
  }
  return $order
}

# Chain 0 takes every ctrl_clk flop. The clk flops, in branch order, are cut
# into seven chains of equal flop count.
set chains [dict create 0 [branch_order [dict get $units ctrl_clk]]]
set compute [branch_order [dict get $units clk]]
set total 0
foreach unit $compute { incr total [llength [lindex $unit 2]] }
set chain 1
set count 0
set group {}
foreach unit $compute {
  lappend group $unit
  incr count [llength [lindex $unit 2]]
  if {$chain < 7 && $count >= $chain * $total / 7.0} {
    dict set chains $chain $group
    incr chain
    set group {}
  }
}
dict set chains $chain $group

# Each QN drives the next SI. SDFH has no Q, so every stage inverts, which
# the shift patterns allow for.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.txt w]
dict for {chain order} $chains {
  set net [port_net scan_in\[$chain\]]
  set length 0
  foreach unit $order {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getId]_qn"]
        $output connect $net
      }
      incr length
    }
  }

  # The scan output was tied low in the RTL. A tie cell left without loads
  # is removed with its net.
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set loads 0
    foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {!$loads} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
  puts $report [format "chain %d  %-8s  %5d flops" $chain \
    [expr {$chain ? "clk" : "ctrl_clk"}] $length]
  utl::report [format "scan: chain %d on %s, %d flops" $chain \
    [expr {$chain ? "clk" : "ctrl_clk"}] $length]
}
puts $report "synchronizer pairs kept together: [dict size $first_stage_of]"
puts $report "held registers fed only across the crossing: [llength $unpaired]"
close $report

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# buffer_ports passes over scan_en, which case analysis holds low.
insert_buffer -net [[[$block findBTerm scan_en] getNet] getName] \
  -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_en_port_buffer

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every endpoint must be timed once the chains are stitched. The first
# stages of the reset synchronizers are timed by set_max_delay alone, which
# check_setup does not count.
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set unconstrained [utl::teeStringEnd]
set untimed {}
foreach line [split $unconstrained "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} continue
  set bounded [find_timing_paths -from [get_ports $asynchronous_inputs] -to [get_pins $pin]]
  if {![llength $bounded]} { lappend untimed $pin }
}
if {[llength $untimed]} {
  utl::error FLW 304 "[llength $untimed] unconstrained endpoints, first [lindex $untimed 0]"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $build_dir/3_global_place.odb
