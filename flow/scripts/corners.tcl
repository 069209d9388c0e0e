# ----------------------------------------------------------------------------
# corners.tcl
# Liberty by corner and wire parasitics
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Standard cells at SS and FF
# ----------------------------------------------------------------------------

define_corners slow fast

foreach vt {LVT RVT} {
  read_liberty -corner slow $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty -corner slow $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty -corner slow $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty -corner slow $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty -corner slow $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty -corner fast $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  read_liberty -corner fast $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty -corner fast $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  read_liberty -corner fast $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  read_liberty -corner fast $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}

# SLVT is read only once the database holds its cells, which placement adds
# for timing repair.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] ne "NULL"} {
  foreach corner {slow fast} process {SS FF} {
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
read_liberty -corner slow $lib_dir/fakeram_256x64.lib
read_liberty -corner fast $lib_dir/fakeram_256x64.lib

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
