# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, SRAM rows, pins, keep-outs and taps
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/1_synth.odb

set block [ord::get_db_block]
set db    [ord::get_db]
proc dbu {value} { return [ord::dbu_to_microns $value] }

# Port names with a prefix, in bit order.
proc ports_named {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $prefix* [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Area at the scanned netlist
# ----------------------------------------------------------------------------

# Every flop is counted as the scan flop that will replace it, so the outline
# does not shrink the free area once scan is in.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is the 1.6:1 rectangle fixed at RTL freeze, which the scanned
# netlist of that time gave at 56% starting utilization. A later netlist
# keeps it, since the outline is a limit of the specification. The core sits
# inside it with an even margin, a whole number of rows and sites.
set aspect      1.6
set margin      2.16
set row_height  0.27
set site_width  0.054
set die_height  148.5

set rows        [expr {2 * round(($die_height - 2.0 * $margin) / $row_height / 2.0)}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {$aspect * $die_height}]
set sites       [expr {int(($die_width - 2.0 * $margin) / $site_width)}]
set core_width  [expr {$sites * $site_width}]
set core_x      [expr {round(($die_width - $core_width) / 2.0 * 1000.0) / 1000.0}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $margin [expr {$core_x + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [dbu [$core xMin]]
set core_y0 [dbu [$core yMin]]
set core_x1 [dbu [$core xMax]]
set core_y1 [dbu [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

utl::report [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
utl::report [format "floorplan: %d flops counted as scan flops, cells %.1f um2, macros %.1f um2" \
  $flops $cell_area $macro_area]
utl::report [format "floorplan: utilization %.2f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------

# Two rows of four in the west half, flush with the north and south core
# edges. Each pair is mirrored so that both pin edges face one channel, and
# the control pins at the top of the macro face the centre band.
set channel 10.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  utl::error FLW 101 "expected 8 SRAM macros, found [llength $macros]"
}

set macro_master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width  [dbu [$macro_master getWidth]]
set macro_height [dbu [$macro_master getHeight]]

set column_x [list \
  $core_x0 \
  [expr {$core_x0 + $macro_width + $channel}] \
  [expr {$core_x0 + 2 * $macro_width + $channel}] \
  [expr {$core_x0 + 3 * $macro_width + 2 * $channel}]]
if {[lindex $column_x 3] + $macro_width > ($core_x0 + $core_x1) / 2.0} {
  utl::warn FLW 102 "SRAM rows reach past the west half of the core"
}

# place_macro puts the pins on the M4 tracks, which can move a macro by up
# to half a pitch, so the north row starts one pitch lower.
set south_orient {MY R0 MY R0}
set north_orient {R180 MX R180 MX}
for {set column 0} {$column < 4} {incr column} {
  place_macro -macro_name [lindex $macros $column] \
    -location [list [lindex $column_x $column] $core_y0] \
    -orientation [lindex $south_orient $column]
  place_macro -macro_name [lindex $macros [expr {$column + 4}]] \
    -location [list [lindex $column_x $column] [expr {$core_y1 - $macro_height - 0.048}]] \
    -orientation [lindex $north_orient $column]
}
foreach name $macros {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 103 "$name lies outside the core"
  }
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# Every SRAM pin leaves through the open end of its channel towards the
# centre band. Soft blockages keep placed logic out of that end and a little
# way into the band, so the routes can escape; repair buffers may still go in.
set mouth_depth 12.0
set mouth_reach 3.0
foreach column {0 2} {
  set x0 [expr {[lindex $column_x $column] + $macro_width}]
  set x1 [lindex $column_x [expr {$column + 1}]]
  create_blockage -soft -region [list $x0 \
    [expr {$core_y0 + $macro_height - $mouth_depth}] $x1 \
    [expr {$core_y0 + $macro_height + $mouth_reach}]]
  create_blockage -soft -region [list $x0 \
    [expr {$core_y1 - $macro_height - $mouth_reach}] $x1 \
    [expr {$core_y1 - $macro_height + $mouth_depth}]]
}

# ----------------------------------------------------------------------------
# Rows, halos and taps
# ----------------------------------------------------------------------------

set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Channel stream on the west edge at the height of the centre band, which
# holds the ingest writer.
set band_y0 [expr {$core_y0 + $macro_height + $mouth_reach}]
set band_y1 [expr {$core_y1 - $macro_height - $mouth_reach}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $band_y0 $band_y1] \
  -pin_names [ports_named chan_] \
  -group -order

# Measurement stream on the east edge, beside the output queue.
set_io_pin_constraint \
  -region [format "right:%.3f-%.3f" [expr {$core_y0 + 10.0}] [expr {$core_y1 - 10.0}]] \
  -pin_names [ports_named meas_] \
  -group -order

# South edge, west to east: compute clock and reset at the middle, where
# the tree starts, then the register port with its own clock and reset.
set south_x1 [expr {$core_x1 - 5.0}]
set middle   [expr {($core_x0 + $core_x1) / 2.0}]
set_io_pin_constraint \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 3.0}] [expr {$middle + 3.0}]] \
  -pin_names {rst_n clk}
set_io_pin_constraint \
  -region [format "bottom:%.3f-%.3f" [expr {$middle + 10.0}] $south_x1] \
  -pin_names [concat ctrl_rst_n ctrl_clk [ports_named reg_]] \
  -group -order

# Scan ports: chains 1 to 7 are stitched over vertical strips from west to
# east, chain 0 over the register block, so each pair of ports goes under
# its strip.
set strip [expr {($core_x1 - $core_x0) / 7.0}]
for {set chain 1} {$chain <= 7} {incr chain} {
  set x0 [expr {$core_x0 + ($chain - 1) * $strip + 2.0}]
  set_io_pin_constraint \
    -region [format "bottom:%.3f-%.3f" $x0 [expr {$x0 + $strip - 4.0}]] \
    -pin_names [list scan_in\[$chain\] scan_out\[$chain\]]
}
set_io_pin_constraint \
  -region [format "bottom:%.3f-%.3f" [expr {$middle + 10.0}] $south_x1] \
  -pin_names {scan_in[0] scan_out[0] scan_en}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 3.0 -min_distance 2 -min_distance_in_tracks

write_db $build_dir/2_floorplan.odb
