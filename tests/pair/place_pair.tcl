# ----------------------------------------------------------------------------
# place_pair.tcl : itria_pair placed by abutment from the abstract
# ----------------------------------------------------------------------------

proc stop {message} {
    puts "pair placement: FAIL: $message"
    exit 1
}

foreach name {PAIR_TECH_LEF PAIR_BLOCK_LEF PAIR_VERILOG PAIR_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}

read_lef $::env(PAIR_TECH_LEF)
read_lef $::env(PAIR_BLOCK_LEF)
read_verilog $::env(PAIR_VERILOG)
link_design itria_pair

# ============================================================================
# Outline and instances
# ============================================================================

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster itria_ce]
set width  [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]

# Both instances stand in R0 at the same x, the north one a die height up.
$block setDieArea [odb::new_Rect 0 0 [$master getWidth] [expr {2 * [$master getHeight]}]]
place_inst -name u_south -location [list 0 0]       -orientation R0 -status FIRM
place_inst -name u_north -location [list 0 $height] -orientation R0 -status FIRM

# ============================================================================
# Abutted LLR link
# ============================================================================

# Each link net must join a south pin of u_north and the north pin of u_south
# of the same bit in one touching edge, with no wire between them.
set north [$block findInst u_north]
set south [$block findInst u_south]
set touching 0
set failures 0
foreach iterm [$north getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match llr_out_* $name]} {
        continue
    }
    set partner [$south findITerm [string map {llr_out_ llr_in_} $name]]
    if {$partner eq "NULL"} {
        puts "pair placement: FAIL: u_south has no partner of $name"
        incr failures
        continue
    }
    set upper [$iterm getBBox]
    set lower [$partner getBBox]
    if {[$upper xMin] != [$lower xMin] || [$upper xMax] != [$lower xMax] || [$upper yMin] != [$lower yMax]} {
        puts [format "pair placement: FAIL: u_north/%s (%.3f-%.3f, y %.3f) does not meet u_south/%s (%.3f-%.3f, y %.3f)" \
            $name [expr {double([$upper xMin]) / $units}] [expr {double([$upper xMax]) / $units}] \
            [expr {double([$upper yMin]) / $units}] [[$partner getMTerm] getName] \
            [expr {double([$lower xMin]) / $units}] [expr {double([$lower xMax]) / $units}] \
            [expr {double([$lower yMax]) / $units}]]
        incr failures
        continue
    }
    incr touching
}

write_def $::env(PAIR_DEF)
puts "pair placement: $touching LLR pins abut, $failures do not, die $width x [expr {2 * $height}] um"
if {$failures > 0 || $touching == 0} {
    exit 1
}
