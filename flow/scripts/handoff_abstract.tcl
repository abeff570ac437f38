# ==============================================================================
# handoff_abstract.tcl : abstract LEF of a routed level
# ==============================================================================

read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_LEVEL).lef
