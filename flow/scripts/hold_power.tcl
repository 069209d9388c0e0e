# ----------------------------------------------------------------------------
# hold_power.tcl
# Share of the hold buffers in logic power
# ----------------------------------------------------------------------------

# An estimate at TT on the database's own parasitics, with the tool's
# default activity (0.1 at the inputs, propagated), not the workload's.
read_db $::env(HOLD_POWER_DB)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set name [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $name] != 1} { utl::error FLW 121 "no single TT Liberty for $group $vt" }
    read_liberty [lindex $name 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_sdc $::env(HOLD_POWER_SDC)
read_spef $::env(HOLD_POWER_SPEF)

set hold {}
set logic {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] eq "fakeram_256x64"} continue
  lappend logic $inst
  if {[regexp {(^|/)hold\d+$} [get_full_name $inst]]} { lappend hold $inst }
}
proc total {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  return $sum
}
set hold_power  [total $hold]
set logic_power [total $logic]
utl::report [format "hold power: %d hold buffers %.3f mW of %d cells' %.3f mW (%.1f%%)" \
  [llength $hold] [expr {$hold_power * 1e3}] [llength $logic] [expr {$logic_power * 1e3}] \
  [expr {100.0 * $hold_power / $logic_power}]]
