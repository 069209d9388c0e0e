# ----------------------------------------------------------------------------
# eco_route_held.tcl
# Scratch route of the ECO's changed nets, every other net held
# ----------------------------------------------------------------------------

# Reads the DEF that eco_held_nets.py wrote, in which every net that keeps
# its wires is special, with the guides of the changed nets, and writes the
# routed DEF. Started by eco.tcl, which takes the changed nets' wires back.
set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform_lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform_lef/fakeram_256x64.lef
read_def $::env(ECO_HELD_DEF)
read_guides $::env(ECO_HELD_GUIDES)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr routed }
}
utl::report "eco route: [llength [$block getNets]] nets, $routed of them to route"

# The DEF carries no routing layers: those of the global route.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(ECO_HELD_DRC) -verbose 1
write_def $::env(ECO_HELD_ROUTED)
