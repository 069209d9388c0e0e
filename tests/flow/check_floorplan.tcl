# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, pin, macro and scan chain targets
# ----------------------------------------------------------------------------

set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/agadir_cpm"}]
set placed_db    [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_global_place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]

read_db $placed_db

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}
proc dbu {value} { return [ord::dbu_to_microns $value] }
proc area {master} { return [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}] }

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

# Counted on the floorplan database: standard cells with every flop taken as
# its scan flop, plus the SRAMs, over the core. Taps and end caps are left out.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$floorplan findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set used [expr {$used + [area $master]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([dbu [$core dx]] * [dbu [$core dy]])}]
verdict utilization [expr {abs($utilization - 56.0) <= 1.0}] \
  [format "%.2f%% at the floorplan, target 56 +- 1" $utilization]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die  [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict die_ratio [expr {abs($ratio / 1.6 - 1.0) <= 0.001}] \
  [format "%.3f x %.3f um, %.5f:1" [dbu [$die dx]] [dbu [$die dy]] $ratio]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] SRAMs"

set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                 && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {[$inst getOrient] ni {R0 MY MX R180} || !$inside || ![$inst isFixed]} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
verdict macro_placement [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join $bad ", "] : "R0, MY, MX or R180, fixed, inside the core"}]

set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} { incr overlaps }
  }
}
verdict macro_overlap [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping pairs"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows stay at least the halo away from every SRAM.
set halo 1.9
set crowded 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - [ord::microns_to_dbu $halo] \
        && [$row_box xMin] < [$box xMax] + [ord::microns_to_dbu $halo] \
        && [$row_box yMax] > [$box yMin] - [ord::microns_to_dbu $halo] \
        && [$row_box yMin] < [$box yMax] + [ord::microns_to_dbu $halo]} {
      incr crowded
    }
  }
}
verdict macro_halo [expr {$crowded == 0}] "$crowded rows inside a $halo um halo"

# Every channel between facing SRAM pin edges has a soft blockage at its
# open end.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set channels 0
set covered 0
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    set gap [dbu [expr {[$b xMin] - [$a xMax]}]]
    if {$gap < 5.0 || $gap > 15.0 || [$a yMin] != [$b yMin]} continue
    incr channels
    foreach box $soft {
      if {[$box xMin] >= [$a xMax] && [$box xMax] <= [$b xMin]} { incr covered; break }
    }
  }
}
verdict channel_mouths [expr {$channels == 4 && $covered == $channels}] \
  "$channels channels, $covered with a soft blockage"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set edges {chan_ west meas_ east reg_ south scan_ south clk south ctrl_clk south \
           rst_n south ctrl_rst_n south}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {prefix edge} $edges {
    if {$name eq $prefix || ([string match *_ $prefix] && [string match $prefix* $name])} {
      set expected $edge
    }
  }
  set box [$bterm getBBox]
  set side unknown
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box yMax] >= [$die yMax]} { set side north }
  incr checked
  if {$side ne $expected} { lappend misplaced "$name on $side" }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] ", "] : "$checked signal pins on their edges"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set allowed {M2 M3 M4 M5 M6 M7}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed} { lappend wrong "[$bterm getName] on $layer" }
    }
  }
}
foreach script [glob flow/scripts/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
      if {![regexp -- {-signal M(\d)-M(\d)} $arguments -> low high] || $low < 2 || $high > 7} {
        lappend wrong "[file tail $script]: $arguments"
      }
      if {[regexp -- {-clock M(\d)-M(\d)} $arguments -> low high] && ($low < 2 || $high > 7)} {
        lappend wrong "[file tail $script]: $arguments"
      }
    }
  }
  close $file
}
verdict routing_layers [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "signals on M2 to M7"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc buffer_like {cell} { return [regexp {^(BUF|INV|HB)} $cell] }

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[buffer_like $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Loads reached from a net through buffers and inverters.
proc loads_through {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[buffer_like [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
        }
      } else {
        lappend found [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# A synchronizer's first stage: the cone behind D, a few gates deep, is fed
# from a flop of another clock or an asynchronous reset input, and from no
# flop of its own clock.
proc first_stage {inst} {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set foreign 0
  set frontier [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] ni {rst_n ctrl_rst_n}} { return 0 }
        set foreign 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match SDFH* [[$driver getMaster] getName]]} {
          if {[clock_port [[$driver findITerm CLK] getNet]] eq $clock} { return 0 }
          set foreign 1
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  return $foreign
}

# The second stage of a synchronizer: the one flop whose D the first stage
# reaches, through buffers and inverters, with no other logic on the way.
# Held data under a clock gate looks like a first stage but fans out.
proc second_stage {inst} {
  if {![first_stage $inst]} { return "" }
  set stages {}
  foreach load [loads_through [[$inst findITerm QN] getNet]] {
    lassign $load target pin
    if {$pin eq "SI"} continue
    if {$pin ne "D" || $target eq "port"} { return "" }
    lappend stages $target
  }
  if {[llength $stages] == 1} { return [lindex $stages 0] }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set stitched 0
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}

if {!$stitched} {
  puts "SKIP  scan_chains            not stitched yet"
} else {
  set problems {}
  set seen [dict create]
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain ? "clk" : "ctrl_clk"}]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set previous ""
    while 1 {
      set next [lsearch -all -exact -inline -index 1 [loads_through $net] SI]
      set port [lsearch -exact -inline -index 1 [loads_through $net] scan_out\[$chain\]]
      if {$port ne ""} {
        if {$previous ne "" && [second_stage $previous] ne ""} {
          lappend problems "chain $chain ends on first stage [$previous getName]"
        }
        break
      }
      if {[llength $next] != 1} {
        lappend problems "chain $chain breaks after $length flops"
        break
      }
      set inst [lindex $next 0 0]
      if {[dict exists $seen [$inst getName]]} {
        lappend problems "[$inst getName] is stitched twice"
        break
      }
      dict set seen [$inst getName] $chain
      set clock [clock_port [[$inst findITerm CLK] getNet]]
      if {$clock ne $expected} {
        lappend problems "chain $chain holds [$inst getName] on '$clock'"
      }
      if {$previous ne ""} {
        set second [second_stage $previous]
        if {$second ne "" && $second ne $inst} {
          lappend problems "first stage [$previous getName] feeds [$inst getName] besides its second stage"
        }
      }
      set previous $inst
      set net [[$inst findITerm QN] getNet]
      incr length
    }
    lappend lengths $length
  }
  if {[dict size $seen] != [llength $flops]} {
    lappend problems "[expr {[llength $flops] - [dict size $seen]}] scan flops on no chain"
  }
  verdict scan_chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "8 chains of [join $lengths /] flops, one clock each"}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
