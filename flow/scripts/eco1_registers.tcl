# ----------------------------------------------------------------------------
# eco1_registers.tcl
# Register names of the resynthesized patched RTL
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/1_synth.odb

set names {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} { lappend names [$inst getName] }
}
if {![llength $names]} {
  utl::error FLW 901 "no register in $build_dir/1_synth.odb"
}

set channel [open $build_dir/registers.txt w]
puts $channel [join [lsort $names] \n]
close $channel
utl::report "eco1: [llength $names] registers in the patched netlist"
