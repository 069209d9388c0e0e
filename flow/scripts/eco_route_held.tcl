# ----------------------------------------------------------------------------
# eco_route_held.tcl
# Scratch route of an ECO's changed nets, every other net held
# ----------------------------------------------------------------------------

# Reads the DEF that eco_held_nets.py wrote, in which every net that keeps
# its wires is special, and writes the routed DEF. The guides are those of
# ECO_HELD_GUIDES, or of a global route of the scratch design when it is
# "-". Started by the ECO script, which takes the changed nets' wires back.
set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform_lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform_lef/fakeram_256x64.lef
read_def $::env(ECO_HELD_DEF)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr routed }
}
utl::report "eco route: [llength [$block getNets]] nets, $routed of them to route"

# The DEF carries no routing layers: those of the global route, or M2 to M4
# alone when ECO_HELD_LOW is set, so that the upper layers keep their wires.
if {[info exists ::env(ECO_HELD_LOW)]} {
  set_routing_layers -signal M2-M4 -clock M2-M4

  # The router keeps the minimum spacing to held wires but not their corner
  # spacing of 20 nm (run 31: six corner-spacing markers on M2 and M3 after
  # the splice), so the nets to route keep 22 nm from everything.
  create_ndr -name eco_spacing -spacing {M2 0.022 M3 0.022 M4 0.022}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { assign_ndr -ndr eco_spacing -net [$net getName] }
  }
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {$::env(ECO_HELD_GUIDES) eq "-"} {
  global_route -allow_congestion -verbose
} else {
  read_guides $::env(ECO_HELD_GUIDES)
}
# With the wider spacing a few markers against held pins can stay that the
# kit's rules allow, so the ECO's route stops after 20 iterations; the ECO
# then judges its wiring against the kit's rules on the whole database.
if {[info exists ::env(ECO_HELD_LOW)]} {
  detailed_route -output_drc $::env(ECO_HELD_DRC) -verbose 1 -droute_end_iter 20
} else {
  detailed_route -output_drc $::env(ECO_HELD_DRC) -verbose 1
}
write_def $::env(ECO_HELD_ROUTED)
