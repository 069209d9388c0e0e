# ----------------------------------------------------------------------------
# scan_replace.tcl
# Every flop swapped for its scan flop
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFH has the pins of DFFHQN plus SE and SI, which odb will not swap in
# place, so each flop is rebuilt under its own name with its nets. Scan data
# inputs stay open until the chains are stitched by location after global
# placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
    utl::error FLW 202 "[$inst getName] is a $name, which has no scan twin here"
  }
}
utl::report "scan replace: $swapped flops swapped to SDFH"

write_db $build_dir/2_scan.odb
