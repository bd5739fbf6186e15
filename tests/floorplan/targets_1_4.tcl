# ----------------------------------------------------------------------------
# targets_1_4.tcl : floorplan targets of the 162.0 um high outline
# ----------------------------------------------------------------------------

# Ten M8 pitches high and no wider than 112.0 um. The cells and macros of
# the 1.2 synthesis (11,006.7 um2) fill the 17,488 um2 core to 62.9% at
# the start.
set utilisation_target 0.629
set die_height         162.0
set die_width_max      112.0
