# ----------------------------------------------------------------------------
# ir_estimate.tcl
# Static drop of a trial grid on a placed database
# ----------------------------------------------------------------------------

# Inputs by environment: IR_DB (placed database), IR_GRID (grid script),
# IR_POWER (instance power table: name, cell, ..., total watts), IR_OUT.
read_db $::env(IR_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Trial grid in place of the database's own
# ----------------------------------------------------------------------------

foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  }
}
source $::env(IR_GRID)

# ----------------------------------------------------------------------------
# Sheet and via resistances
# ----------------------------------------------------------------------------

# The platform's per-micron values at minimum width, in ohms a square. It
# gives M8 and M9 none, so they take M7's sheet resistance. No Liberty is
# read, since the wire settings that come with it would replace these.
set per_um {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02
            M5 1.93005E-02 M6 1.18619E-02 M7 1.25311E-02}
dict for {layer kohm} $per_um {
  set object [$tech findLayer $layer]
  $object setResistance [expr {$kohm * 1000.0 * [ord::dbu_to_microns [$object getWidth]]}]
}
set m7 [[$tech findLayer M7] getResistance]
[$tech findLayer M8] setResistance $m7
[$tech findLayer M9] setResistance $m7
foreach {via ohm} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $via] setResistance $ohm
}

# ----------------------------------------------------------------------------
# Instance power from the workload
# ----------------------------------------------------------------------------

# Each SRAM is taken at its workload power plus the specification's 3 mW.
set table [open $::env(IR_POWER)]
gets $table
set watts [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  set total [lindex $fields end]
  if {[lindex $fields 1] eq "fakeram_256x64"} { set total [expr {$total + 3.0e-3}] }
  dict set watts [lindex $fields 0] $total
}
close $table

set matched 0
set power 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} continue
  psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  set power [expr {$power + [dict get $watts $name]}]
  incr matched
}
utl::report [format "ir_estimate: %d instances with power, %.2f mW" $matched [expr {$power * 1e3}]]

# ----------------------------------------------------------------------------
# Drop on each rail
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $::env(IR_OUT).$name.voltage.csv
}
