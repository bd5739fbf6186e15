# ----------------------------------------------------------------------------
# cts_1_2.tcl : release 1.2 timing repair with hold cells
# ----------------------------------------------------------------------------

# The hold buffers of 1.1 were BUFx2 and BUFx4, since the platform bars every
# xp cell. The HB delay cells give more delay for less switched capacitance,
# so they are freed for the hold repair of 1.2.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}]

source $::env(DESIGN_DIR)/cts.tcl


# ============================================================================
# Hold cells off the port paths
# ============================================================================

# An HB cell on a path from an input or to an output would change the block's
# boundary arcs against 1.1 (a weak driver at llr_out gave 1 ns slews), so
# those take the buffers of 1.1 back. Hold that they leave short is repaired
# after global routing, where the HB cells are barred again.
# The cones are walked on the database, through combinational cells only,
# back from the outputs and forward from the inputs other than the clocks.
proc port_cone_cells {block} {
    set cells [dict create]
    set nets  {}
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        if {!$supply && [lsearch -exact {clk pclk} [$bterm getName]] < 0 && [$bterm getNet] ne "NULL"} {
            lappend nets [list [$bterm getNet] [$bterm getIoType]]
        }
    }
    set seen [dict create]
    while {[llength $nets] > 0} {
        lassign [lindex $nets end] net direction
        set nets [lrange $nets 0 end-1]
        set key "[$net getName] $direction"
        if {[dict exists $seen $key]} {
            continue
        }
        dict set seen $key 1
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master getType] eq "BLOCK"} {
                continue
            }
            set output [expr {[$iterm getIoType] eq "OUTPUT"}]
            if {($direction eq "OUTPUT") != $output} {
                continue
            }
            dict set cells [$inst getName] 1
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || [$other isInputSignal] == [$other isOutputSignal]} {
                    continue
                }
                if {$direction eq "OUTPUT" && [$other isInputSignal]} {
                    lappend nets [list [$other getNet] OUTPUT]
                } elseif {$direction eq "INPUT" && [$other isOutputSignal]} {
                    lappend nets [list [$other getNet] INPUT]
                }
            }
        }
    }
    return [dict keys $cells]
}

set block      [ord::get_db_block]
set port_cells [port_cone_cells $block]
set swap_to     {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set swapped     0
foreach name $port_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $swap_to $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $swap_to $master]]
        incr swapped
    }
}
puts "cts_1_2: $swapped hold cells on port paths swapped to buffers"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
