# ----------------------------------------------------------------------------
# cts_1_4.tcl : release 1.4 timing repair with all four hold cells
# ----------------------------------------------------------------------------

# HB3 and HB4 give a long hold delay in one cell where 1.2 strung HB1 and
# HB2 cells or buffers together.
unset_dont_use [get_lib_cells {*/HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

source $::env(DESIGN_DIR)/cts_1_2.tcl

# ============================================================================
# The larger hold cells off the port paths
# ============================================================================

# As in 1.2, a port path keeps buffers, so the two larger cells found there
# become BUFx4, and the hold left short is repaired after global routing.
set buffer  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set swapped 0
foreach name [port_cone_cells $block] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] in {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}} {
        $inst swapMaster $buffer
        incr swapped
    }
}
puts "cts_1_4: $swapped larger hold cells on port paths swapped to buffers"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
