# ----------------------------------------------------------------------------
# eco1_markers.tcl
# Router markers over the region of ECO 1
# ----------------------------------------------------------------------------

read_db $::env(ECO_CHECK_DB)
drt::check_drc -box [split $::env(ECO_CHECK_BOX) " "] -output_file $::env(ECO_CHECK_OUT) \
  -marker_name eco1_check
