# ----------------------------------------------------------------------------
# handoff_abstract.tcl
# Abstract LEF of the routed block
# ----------------------------------------------------------------------------

read_db $::env(BUILD_DIR)/final.odb

# Every layer that carries a shape is blocked over the whole block, so the
# top routes over it only on M8 and M9 where the grid leaves room.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/agadir_cpm.lef
