# ----------------------------------------------------------------------------
# corners.tcl
# Liberty by corner and wire parasitics
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Standard cells at SS and FF
# ----------------------------------------------------------------------------

# A session that only reports timing loads one corner, as sign-off does, so
# that the SDC picks the reference register of each port budget at that
# corner alone. With both corners loaded it takes the register nearest the
# mean at both, which sits up to a few picoseconds off either.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$flow_corners

foreach corner $flow_corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
}

# SLVT is read only once the database holds its cells, which placement adds
# for timing repair.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] ne "NULL"} {
  foreach corner $flow_corners {
    set process [dict get {slow SS fast FF} $corner]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_SLVT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_SLVT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_SLVT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_SLVT_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_SLVT_${process}_nldm_211120.lib.gz
  }
}

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------

# The macro has one typical view, which both corners share; the SDC derates it.
foreach corner $flow_corners {
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the platform bars the fractional drives.
# SLVT stays out of buffering and sizing; only setup repair may swap to it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Constraints on the session's parasitics
# ----------------------------------------------------------------------------

# The SDC takes each port budget from the register nearest the mean clock
# arrival, so the parasitics must be in place before it is read, as in
# sign-off. A load that the SDC sets afterwards is timed only once the
# parasitics are read again. parasitics is a SPEF or "placement" or
# "global_routing" for the estimate.
proc read_constraints {sdc parasitics} {
  foreach pass {1 2} {
    if {$parasitics in {placement global_routing}} {
      estimate_parasitics -$parasitics
    } else {
      foreach corner $::flow_corners { read_spef -corner $corner $parasitics }
    }
    if {$pass == 1} { read_sdc $sdc }
  }
}

# The SDC's min input delays as it last set them, so that the hold guard at
# the input ports can set them again. sdc.tcl wraps the same command when
# the SDC first sources it, and calls this one through its own. A stage
# that reads the SDC before and after the clock tree keeps only the second
# delay of each port, the one with a reference pin.
if {[info commands ::flow_set_input_delay] eq ""} {
  rename ::sta::set_input_delay_cmd ::flow_set_input_delay
  set ::flow_input_delays [dict create]
  proc ::sta::set_input_delay_cmd {pin edge clock clock_edge reference source network side add delay} {
    if {$side in {min all} && $clock ne "NULL"} {
      dict set ::flow_input_delays [list $pin $edge $clock $clock_edge] \
        [list $reference $source $network $delay]
    }
    ::flow_set_input_delay $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
  }
}

# ----------------------------------------------------------------------------
# Hold margins before routing
# ----------------------------------------------------------------------------

# The final views must keep 10 ps of hold at every endpoint and 20 ps at
# the SRAM inputs. Each repair before detailed routing adds the spread of
# the estimate against extraction to those figures, measured for each
# class of endpoint (doc/integration.rst, section 5). A scan input fed
# from its own leaf net sees neither skew nor much wire, so its spread is
# half that of the other classes. The output ports take the data margin,
# and the SRAM inputs take it plus sram_hold_extra.
set hold_margins [dict create \
  data       22 \
  scan_cross 22 \
  scan_leaf  17]
set sram_hold_extra 12

# An input port's budget is referenced to one register of its clock, so a
# path from a port sees the skew between that register and the capturing
# one across the whole tree, where a path between two registers mostly
# sees the skew within one branch. In run 41 the global-route stage's
# estimate of the paths from the compute domain's input ports came out
# above extraction at FF by about 16 ps on average and by up to 31.1 ps
# (scan_in[3] into chain 3's first flop), against the 9.6 ps that the data
# margin covers; those from the control domain's ports by at most 1.7 ps.
# While a stage repairs hold, the min input delays referenced to each clock
# below move earlier by its figure in ps, and come back afterwards.
set port_hold_extra [dict create clk 22]

proc port_hold_guard {on} {
  # OpenSTA merges a delay set with -add_delay into the one it has, keeping
  # the earlier for min, so the guard sets without it: that replaces the
  # value of the port's one input delay in place. A port with delays for
  # more than one clock would lose the others, so it is left as it is.
  set clocks [dict create]
  dict for {key value} $::flow_input_delays { dict set clocks [lindex $key 0] [lindex $key 2] 1 }
  set moved 0
  set skipped 0
  dict for {key value} $::flow_input_delays {
    lassign $key pin edge clock clock_edge
    lassign $value reference source network delay
    set name [sta::get_name $clock]
    if {![dict exists $::port_hold_extra $name]} continue
    if {[dict size [dict get $clocks $pin]] > 1} { incr skipped; continue }
    set extra [expr {$on ? [sta::time_ui_sta [dict get $::port_hold_extra $name]] : 0.0}]
    ::flow_set_input_delay $pin $edge $clock $clock_edge $reference $source $network min 0 \
      [expr {$delay - $extra}]
    incr moved
  }
  if {!$moved} { utl::error FLW 103 "no min input delay referenced to [dict keys $::port_hold_extra]" }
  utl::report "port hold guard [expr {$on ? "on" : "off"}]: $moved min input delays, $skipped of ports with several clocks left"
}

# A real memory's hold time is not known yet, so the stages that repair
# hold give the SRAM inputs more than the other endpoints. The clock
# uncertainty at the macros' clock pins replaces the SDCs' 8 ps there.
# Reports and sign-off keep the SDCs' own figure.
proc sram_hold_guard {} {
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] \
    -filter "lib_pin_name == clk"]
  if {[llength $pins] != 8} { utl::error FLW 101 "[llength $pins] SRAM clock pins, not 8" }
  set_clock_uncertainty -hold [expr {8 + $::sram_hold_extra}] $pins
}

# ----------------------------------------------------------------------------
# Wire estimate for hold
# ----------------------------------------------------------------------------

# Against extraction of the routed block, the global-route estimate puts
# 10% more capacitance and 7% more resistance on every layer of the nets
# that wires dominate, and the clock arrivals at FF come out 34 ps late.
# Hold is repaired on layers scaled to the extracted figures. Setup keeps
# the platform's values, which are pessimistic for most paths and leave
# the few long-wire misses to the swaps after routing.
proc layer_rc {purpose} {
  lassign [dict get {setup {1.0 1.0} hold {0.90 0.93}} $purpose] c_scale r_scale
  set handle [open $::platform_dir/setRC.tcl]
  set stock [read $handle]
  close $handle
  set layers 0
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)$} $stock] {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $r_scale}] \
      -capacitance [expr {$capacitance * $c_scale}]
    incr layers
  }
  if {$layers != 6} { utl::error FLW 102 "setRC.tcl gave $layers of the layers M2 to M7" }
}
