# ----------------------------------------------------------------------------
# abstract.tcl : LEF abstract of the routed block
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_final.odb

# Every layer that the block uses is closed over the whole die, so the chip
# routes over it on M8 and M9 only and reaches the pins at the edges.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
