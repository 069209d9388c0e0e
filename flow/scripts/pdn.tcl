# ----------------------------------------------------------------------------
# pdn.tcl
# Rails, mesh, top straps and SRAM straps
# ----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# A mesh on every second layer from M5 up, each layer joined to the next, at
# the pitches derived in the specification (Power grid). The M9 straps are
# the block's supply pins. M7 carries straps too, so that no via stacks more
# than one layer above M5 and every M6 and M7 pad is the width of its own
# strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54   -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54   -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 2.976  -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4    -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8   -offset 1.0   -spacing 0.096
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 10.8   -offset 2.0   -spacing 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 10.8   -offset 2.0   -spacing 1.6

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut arrays from V6 up break the rule deck's cut spacing, which
# the technology LEF does not carry.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 rails across the macro. M5 straps at 2.16 um
# run over the whole height of each macro, pick up every rail and join the
# core's M6 straps, which continue over the macros with M7 to M9.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Build and check
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
