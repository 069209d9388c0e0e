# ----------------------------------------------------------------------------
# handoff_corner.tcl
# Liberty of one corner for the hand-off sessions
# ----------------------------------------------------------------------------

# One corner a session: with both loaded, a model written at the fast corner
# takes the slow corner's clock-to-output.
set process [dict get {ss SS ff FF} $::env(HANDOFF_CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}

# The SRAM has a typical view only, which the mode SDC derates.
read_liberty $lib_dir/fakeram_256x64.lib
