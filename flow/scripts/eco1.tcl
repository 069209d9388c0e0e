# ----------------------------------------------------------------------------
# eco1.tcl
# ECO 1 on the released routed block
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set start_db  $::env(ECO_START)
set work      $build_dir/eco1
file delete -force $work
file mkdir $work $build_dir/reports

# ----------------------------------------------------------------------------
# Registers of the patched RTL
# ----------------------------------------------------------------------------

set keep [dict create]
set registers_file [expr {[info exists ::env(ECO_REGISTERS)] ? $::env(ECO_REGISTERS) : "$build_dir/registers.txt"}]
set channel [open $registers_file]
foreach name [split [string trim [read $channel]] \n] { dict set keep $name 1 }
close $channel

read_db $start_db
set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock]}]
}

# The change may only remove: every register of the patched netlist must be
# in the released one, under its name.
set found 0
set removed [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  if {[dict exists $keep [$inst getName]]} {
    incr found
  } else {
    dict set removed [$inst getName] $inst
  }
}
if {$found != [dict size $keep]} {
  utl::error FLW 902 "[expr {[dict size $keep] - $found}] registers of the patched netlist are not in $start_db"
}
set registers [dict keys $removed]
foreach name $registers {
  set master [[[dict get $removed $name] getMaster] getName]
  if {![string match SDFH* $master]} {
    utl::error FLW 903 "$name ($master) is not a scan flop, which this ECO cannot restitch"
  }
}
utl::report "eco1: [llength $registers] registers of the released netlist are not in the patched one"

# ----------------------------------------------------------------------------
# Logic that only the removed registers read
# ----------------------------------------------------------------------------

# A cell goes with them when every load of every output is an input of a
# removed cell. Scan inputs do not count as loads: the buffers of a scan
# path stay and carry the restitched chain.
proc scan_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}]
}

proc only_removed_loads {inst} {
  global removed
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr outputs
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      if {![dict exists $removed [[$load getInst] getName]] || [scan_input $load]} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}

set queue [dict values $removed]
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [scan_input $iterm]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[dict exists $removed [$source getName]] || [is_register $source]} continue
      if {[[$source getMaster] isBlock]} continue
      if {[only_removed_loads $source]} {
        dict set removed [$source getName] $source
        lappend queue $source
      }
    }
  }
}
set logic [expr {[dict size $removed] - [llength $registers]}]
utl::report "eco1: $logic cells of logic read only by them"

# ----------------------------------------------------------------------------
# Chains through the removed registers
# ----------------------------------------------------------------------------

# Each register's chain is found by following its scan output to the next
# scan input or scan_out port, through the buffers of the scan path. The
# first scan input or port that the buffers reach is the next stage.
proc scan_next {net} {
  set front [list $net]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set after {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { return [list port $chain] }
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [scan_input $load]} { return [list flop [$load getInst]] }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {![regexp {^(BUF|HB|INV)} [[[$load getInst] getMaster] getName]]} continue
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend after [$output getNet] }
        }
      }
    }
    set front $after
  }
  return {}
}

proc chain_of {inst} {
  for {set hops 0} {$hops < 100000} {incr hops} {
    set next [scan_next [[$inst findITerm QN] getNet]]
    if {![llength $next]} { return "" }
    lassign $next kind item
    if {$kind eq "port"} { return $item }
    set inst $item
  }
  return ""
}

set chains [dict create]
foreach name $registers {
  set chain [chain_of [dict get $removed $name]]
  if {$chain eq ""} { utl::error FLW 904 "$name reaches no scan output" }
  dict lappend chains $chain $name
}

# ----------------------------------------------------------------------------
# Router markers before the change
# ----------------------------------------------------------------------------

# The router's own check runs over the region of the change before and
# after it, and the stage lists every marker that the change adds. The
# region holds the removed cells and every pin of the nets that their scan
# inputs join, 5 um around.
proc region_box {insts} {
  set box {}
  foreach inst $insts {
    set cell [$inst getBBox]
    set boxes [list [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]]
    if {[is_register $inst]} {
      foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
        set pin [$iterm getBBox]
        lappend boxes [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      }
    }
    foreach item $boxes {
      if {![llength $box]} { set box $item; continue }
      set box [list [expr {min([lindex $box 0], [lindex $item 0])}] [expr {min([lindex $box 1], [lindex $item 1])}] \
        [expr {max([lindex $box 2], [lindex $item 2])}] [expr {max([lindex $box 3], [lindex $item 3])}]]
    }
  }
  set margin [ord::microns_to_dbu 5.0]
  set die [[ord::get_db_block] getDieArea]
  return [list [expr {max([lindex $box 0] - $margin, [$die xMin])}] [expr {max([lindex $box 1] - $margin, [$die yMin])}] \
    [expr {min([lindex $box 2] + $margin, [$die xMax])}] [expr {min([lindex $box 3] + $margin, [$die yMax])}]]
}

# Each check runs in a session of its own on a written database, since a
# second check in one session reads the router's state of the first.
set scripts [file dirname [info script]]
proc router_markers {database box path} {
  global scripts
  set ::env(ECO_CHECK_DB)  $database
  set ::env(ECO_CHECK_BOX) $box
  set ::env(ECO_CHECK_OUT) $path
  exec openroad -threads [thread_count] -no_init -exit $scripts/eco1_markers.tcl > $path.log 2>@1
  set markers [dict create]
  set channel [open $path]
  set kind ""
  set nets {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> kind]} { set nets {}; continue }
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
      }
      continue
    }
    if {[regexp {bbox = (.*) on Layer (\S+)} $line -> where layer]} {
      dict lappend markers "$kind, $layer, $where" {*}$nets
    }
  }
  close $channel
  return $markers
}

set check_box [region_box [dict values $removed]]
set markers_before [router_markers $start_db $check_box $work/drc_before.rpt]
utl::report "eco1: [dict size $markers_before] router markers in the region of the change before it"

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# Nets of the removed cells, before the change
set touched [dict create]
foreach inst [dict values $removed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] [$net getSigType]
  }
}

# Restitch: what a removed register's scan output drove on the chain moves
# to the net of its scan input. Anything else on that output would be a
# reader of the register.
set joined [dict create]
foreach name $registers {
  set inst [dict get $removed $name]
  set source [[$inst findITerm SI] getNet]
  set output [$inst findITerm QN]
  set net [$output getNet]
  foreach load [$net getITerms] {
    if {$load eq $output} continue
    set load_inst [$load getInst]
    set load_name [$load_inst getName]
    if {[dict exists $removed $load_name] && ![scan_input $load]} continue
    set master [[$load_inst getMaster] getName]
    if {![scan_input $load] && !([regexp {^(BUF|HB|INV)} $master] && [llength [scan_next [[$load_inst findITerm Y] getNet]]])} {
      utl::error FLW 905 "$name drives $load_name/[[$load getMTerm] getName] ($master) besides its chain"
    }
    $load disconnect
    $load connect $source
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $source
  }
  dict set joined [$source getName] 1
}

# Fillers that the gaps will take, largest first, where removed cells that
# touch in a row leave one gap
set widths {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} { lappend widths [$master getWidth] }
  }
}
set widths [lsort -integer -decreasing -unique $widths]
set spans {}
foreach inst [dict values $removed] {
  set box [$inst getBBox]
  lappend spans [list [$box yMin] [$box xMin] [$box xMax]]
}
set gaps {}
foreach span [lsort -integer -index 0 [lsort -integer -index 1 $spans]] {
  lassign $span y x0 x1
  lassign [lindex $gaps end] gy gx0 gx1
  if {[llength $gaps] && $gy == $y && $gx1 == $x0} {
    lset gaps end [list $y $gx0 $x1]
  } else {
    lappend gaps $span
  }
}
set expected_fillers 0
foreach gap $gaps {
  set width [expr {[lindex $gap 2] - [lindex $gap 1]}]
  foreach filler $widths {
    incr expected_fillers [expr {$width / $filler}]
    set width [expr {$width % $filler}]
  }
  if {$width} { utl::error FLW 914 "a gap of [lindex $gap 1] to [lindex $gap 2] at [lindex $gap 0] takes no whole filler" }
}
utl::report "eco1: [llength $gaps] gaps, which take $expected_fillers fillers"

# Removed cells and the nets that are left empty
set report [open $build_dir/reports/eco1_removed.txt w]
foreach name [lsort [dict keys $removed]] {
  set inst [dict get $removed $name]
  set box [$inst getBBox]
  puts $report [format "%-60s %-24s %-8s %8.3f %8.3f %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [expr {[is_register $inst] ? "register" : "logic"}] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  odb::dbInst_destroy $inst
}
close $report

set deleted {}
set changed {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins == 0} {
    lappend deleted $name
    odb::dbNet_destroy $net
    continue
  }
  if {$pins == 1} {
    utl::error FLW 906 "net $name is left with one pin"
  }
  lappend changed $name
}

# Where two removed registers follow one another with no buffer between
# them, the net between them is restitched for the second and then left
# empty by the first, and the chain runs on the net ahead of both.
foreach name [dict keys $joined] {
  if {[lsearch -exact $changed $name] < 0} { dict unset joined $name }
}

set clock_nets 0
foreach name $changed {
  if {[dict get $touched $name] eq "CLOCK"} { incr clock_nets }
}
utl::report "eco1: [dict size $removed] cells removed, [llength $deleted] nets deleted,\
  [llength $changed] nets changed ([dict size $joined] restitched, $clock_nets clock nets)"
dict for {chain names} $chains {
  utl::report "eco1: chain $chain loses [llength $names] flops"
}

set channel [open $build_dir/reports/eco1_nets.txt w]
foreach name $changed {
  puts $channel [format "%-50s %-6s %s" $name [dict get $touched $name] \
    [expr {[dict exists $joined $name] ? "restitched" : "lost loads"}]]
}
foreach name $deleted { puts $channel [format "%-50s %-6s deleted" $name [dict get $touched $name]] }
close $channel

set channel [open $build_dir/reports/eco1_chains.txt w]
dict for {chain names} $chains {
  puts $channel "chain $chain  [llength $names] flops removed"
  foreach name [lsort $names] { puts $channel "  $name" }
}
close $channel

# ----------------------------------------------------------------------------
# Wiring of the changed nets
# ----------------------------------------------------------------------------

# Every other net keeps its wires. A net that only lost pins keeps its wires
# less the pieces that led to them; a restitched net is routed again, in a
# scratch design in which every other routed net is held as special wiring
# (the router routes each regular net with a guide and drops the wires of
# the others, so it cannot route a few nets of this database in place).
set tech [[ord::get_db] getTech]

# M5 to M9 keep every wire: restitched nets are routed on M2 to M4, and a
# dangling piece that reaches M5 stays whole.
set env(ECO_HELD_LAYERS) "M5 M6 M7 M8 M9"
set env(ECO_HELD_LOW)    1

set channel [open $work/vias.txt w]
foreach via [$tech getVias] {
  puts $channel "[$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
}
foreach via [$block getVias] {
  puts $channel "[$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
}
close $channel

# Pins of the nets that lost loads, on the layer of each pin's shapes
set pruned {}
set channel [open $work/pins.txt w]
foreach name $changed {
  if {[dict exists $joined $name]} continue
  lappend pruned $name
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL"} { lappend layers [$layer getName] }
      }
    }
    puts $channel "$name [join [lsort -unique $layers] ,] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        puts $channel "$name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
close $channel
set channel [open $work/pruned.txt w]
puts $channel [join $pruned \n]
close $channel

write_def $work/edited.def
exec python3 $scripts/eco_held_nets.py prune $work/edited.def $work/pruned.txt $work/pins.txt \
  $work/vias.txt $work/pruned_wiring.txt >@ stdout

# ECO_ANALYSE_ONLY stops here, with the figures of the change
if {[info exists ::env(ECO_ANALYSE_ONLY)]} { exit 0 }

# The wiring of each net, written as the router writes its own: a path for
# each segment, via and patch.
proc take_wiring {path block} {
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  set channel [open $path]
  set nets 0
  while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    lassign $fields kind
    if {$kind eq "net"} {
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL"} { utl::error FLW 907 "no net [lindex $fields 1]" }
      if {[$net getWire] ne "NULL"} { utl::error FLW 908 "net [$net getName] has a wire already" }
      set rule [$net getNonDefaultRule]
      $encoder begin [odb::dbWire_create $net]
      incr nets
      continue
    }
    if {$kind eq "end"} { $encoder end; continue }
    lassign [lrange $fields 1 end] layer_name taper
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { utl::error FLW 909 "no layer $layer_name" }
    if {$rule ne "NULL" && !$taper} {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    switch -- $kind {
      seg {
        foreach {x y e} [lrange $fields 3 end] {
          if {$e eq "-"} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $e }
        }
      }
      via {
        lassign [lrange $fields 3 end] x y name
        $encoder addPoint $x $y
        set via [$tech findVia $name]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $name]
          if {$via eq "NULL"} { utl::error FLW 910 "no via $name" }
          $encoder addVia $via
        }
      }
      rect {
        lassign [lrange $fields 3 end] x y dx1 dy1 dx2 dy2
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
      default { utl::error FLW 911 "cannot read '$line'" }
    }
  }
  close $channel
  return $nets
}

foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "eco1: pruned wiring of [take_wiring $work/pruned_wiring.txt $block] nets taken back"

# Scratch route of the restitched nets, in passes. The router keeps the
# minimum spacing to held wiring but not each rule against it: runs 31 to
# 34 left corner-spacing markers and, in run 34, a short against held M2
# wires, and where they fell changed with each rebuild of the released
# block. So each pass takes its wiring back, writes a database and runs the
# router's check over the region of the change; every held net that a
# marker added by the change names is released: the next pass takes its
# wires off and routes it again with the nets routed before (run 35 on run
# 34's ECO: seven neighbours left 1 marker, the eighth 0). At most
# ECO_RELEASE_MAX held nets are released in at most ECO_PASSES passes; the
# ECO's target of rerouted nets allows for them. A pass that adds no marker
# ends the route; one whose markers name no held net, or that would pass
# either limit, ends it with its markers for the sign-off to judge.
set restitched [lsort [dict keys $joined]]
set max_passes   [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 4}]
set max_released [expr {[info exists ::env(ECO_RELEASE_MAX)] ? $::env(ECO_RELEASE_MAX) : 16}]
set channel [open $work/widths.txt w]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { puts $channel "[$layer getName] [$layer getWidth]" }
}
close $channel

# Nets that a report names, "net:NAME" among the sources of each marker
proc marker_nets {path} {
  set nets {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources] " "] {
      if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

# Layers that a net's wiring uses, a via counting as its upper layer
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $layers }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
      lappend layers [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend layers [[[$decoder getVia] getTopLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# A held net wired on M7 or above stays held, since the pass routes on M2
# to M4 and the layers from V6 up are frozen.
set released {}
set released_layers [dict create]
set route_start [clock seconds]
set env(ECO_HELD_GUIDES) -
set env(ECO_HELD_DEF)    $work/held.def
set env(ECO_HELD_ROUTED) $work/routed.def
for {set pass 1} {1} {incr pass} {
  set routed [concat $restitched $released]
  set channel [open $work/changed.txt w]
  puts $channel [join $routed \n]
  close $channel
  write_def $work/patched.def
  exec python3 $scripts/eco_held_nets.py hold $work/patched.def $work/changed.txt - \
    $work/widths.txt - $work/held.def - $work/route.txt >@ stdout

  set pass_start [clock seconds]
  set env(ECO_HELD_DRC) $build_dir/reports/eco1_route_drc_$pass.rpt
  if {[catch {exec /usr/bin/time -f "eco1 route pass $pass: elapsed %e s peak %M kB" \
        openroad -threads [thread_count] -no_init -exit $scripts/eco_route_held.tcl \
        > $build_dir/logs/eco1_route_$pass.log 2>@1} message]} {
    utl::error FLW 912 "the scratch route failed ($message), log in $build_dir/logs/eco1_route_$pass.log"
  }
  utl::report "eco1: pass $pass: scratch route of [llength $routed] nets took\
    [expr {[clock seconds] - $pass_start}] s"
  exec python3 $scripts/eco_held_nets.py take $work/routed.def $work/route.txt \
    $work/routed_wiring.txt >@ stdout
  utl::report "eco1: pass $pass: routed wiring of [take_wiring $work/routed_wiring.txt $block] nets taken back"
  foreach name $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      utl::error FLW 913 "routed net $name has no wire"
    }
  }

  # Markers that the pass adds, and the held nets that they name
  write_db $work/pass.odb
  set markers [router_markers $work/pass.odb $check_box $work/drc_pass_$pass.rpt]
  set added {}
  foreach marker [dict keys $markers] {
    if {![dict exists $markers_before $marker]} { lappend added $marker }
  }
  set named {}
  foreach marker $added { lappend named {*}[dict get $markers $marker] }
  lappend named {*}[marker_nets $env(ECO_HELD_DRC)]
  set new {}
  foreach name [lsort -unique $named] {
    if {[lsearch -exact $routed $name] >= 0} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 917 "a marker names net $name, which the database lacks" }
    if {[$net isSpecial]} continue
    set layers [wire_layers $net]
    if {[llength [lsearch -all -inline -regexp $layers {^M[789]$}]]} {
      utl::warn FLW 920 "pass $pass: net $name, wired on [join $layers ,], stays held"
      continue
    }
    dict set released_layers $name [join $layers ,]
    lappend new $name
  }
  utl::report "eco1: pass $pass: [llength $added] router markers added in the region of the change,\
    [llength $new] held nets named: [join $new { }]"
  if {![llength $added]} break
  if {![llength $new]} {
    utl::warn FLW 918 "pass $pass: the markers name no held net; the route ends with them"
    break
  }
  if {$pass >= $max_passes || [llength $released] + [llength $new] > $max_released} {
    utl::warn FLW 919 "pass $pass: [llength $released] released and [llength $new] more named,\
      at most $max_released in $max_passes passes; the route ends with its markers"
    break
  }
  foreach name [concat $routed $new] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  lappend released {*}$new
}
file delete $work/pass.odb
set channel [open $build_dir/reports/eco1_released.txt w]
foreach name $released {
  puts $channel [format "%-50s %-8s %s" $name [expr {[lsearch -exact $changed $name] >= 0 ? "changed" : "held"}] \
    [dict get $released_layers $name]]
}
close $channel
utl::report "eco1: scratch route of [llength $restitched] restitched and [llength $released] released nets\
  in $pass passes took [expr {[clock seconds] - $route_start}] s"

# ----------------------------------------------------------------------------
# Fill and database
# ----------------------------------------------------------------------------

set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} { lappend fillers [$master getName] }
  }
}
set before [llength [$block getInsts]]
filler_placement -prefix ECO1_FILLER_ $fillers
check_placement
global_connect
set placed [expr {[llength [$block getInsts]] - $before}]
utl::report "eco1: $placed fillers in the gaps"
if {$placed != $expected_fillers} {
  utl::error FLW 915 "$placed fillers placed where the gaps take $expected_fillers"
}

write_db $build_dir/6_eco1.odb

# Markers that the change adds
set added {}
foreach marker [dict keys [router_markers $build_dir/6_eco1.odb $check_box $work/drc_after.rpt]] {
  if {![dict exists $markers_before $marker]} { lappend added $marker }
}
set channel [open $build_dir/reports/eco1_markers.txt w]
puts $channel [join $added \n]
close $channel
utl::report "eco1: [llength $added] router markers added in the region of the change"
if {[llength $added]} {
  utl::warn FLW 916 "the change adds [llength $added] router markers, such as [lindex $added 0];\
    all in reports/eco1_markers.txt, for the sign-off's routing check to judge"
}
