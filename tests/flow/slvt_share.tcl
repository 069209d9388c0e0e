# ----------------------------------------------------------------------------
# slvt_share.tcl
# SLVT share of standard cells against the cap
# ----------------------------------------------------------------------------

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/agadir_cpm/3_place.odb"}]
read_db $database

# The modem's leakage budget allows SLVT in at most 28% of the cells. Taps,
# end caps and fillers are physical only and are not counted.
set limit 28.0

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set line [format "%d of %d cells SLVT, %.2f%% against %.0f%%" $slvt $cells $share $limit]
if {$share > $limit} {
  puts "FAIL  slvt_share  $line"
  exit 1
}
puts "PASS  slvt_share  $line"
