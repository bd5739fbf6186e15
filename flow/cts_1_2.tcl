# ----------------------------------------------------------------------------
# cts_1_2.tcl : release 1.2 timing repair with hold cells
# ----------------------------------------------------------------------------

# The hold buffers of 1.1 were BUFx2 and BUFx4, since the platform bars every
# xp cell. The HB delay cells give more delay for less switched capacitance,
# so they are freed for the hold repair of 1.2.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}]

source $::env(DESIGN_DIR)/cts.tcl

