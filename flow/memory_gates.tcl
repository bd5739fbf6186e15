# ----------------------------------------------------------------------------
# memory_gates.tcl : memory clock gates beside the macro clock pins
# ----------------------------------------------------------------------------

# Each memory clock gate is moved next to the clock pin of the macro that it
# drives, outside the macro halo of 1.08 um, so that its enable path is that of the
# macro's own ce pin and the tree sees the gate where 1.1 had the pin.
# Legalisation in detailed placement then takes the nearest free site.
set block     [ord::get_db_block]
set halo      [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set row_pitch [[lindex [$block getRows] 0] getSpacing]
set row_y0    [[[lindex [$block getRows] 0] getBBox] yMin]
set row_h     [[[lindex [$block getRows] 0] getSite] getHeight]
set moved     0

foreach gate [$block getInsts] {
    if {![string match "*u_macro_gate.u_icg" [$gate getName]]} {
        continue
    }

    # The macro clock pin on the gate's output net
    set pin ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            set pin $iterm
        }
    }
    if {$pin eq ""} {
        error "memory_gates: [$gate getName] drives no macro"
    }
    set macro     [[$pin getInst] getBBox]
    set pin_box   [$pin getBBox]
    set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width     [[$gate getMaster] getWidth]

    # West or east of the macro, on the row of the pin
    if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
        set x [expr {[$macro xMin] - $halo - $width}]
    } else {
        set x [expr {[$macro xMax] + $halo}]
    }
    set x [expr {$x - $x % $row_pitch}]
    set y [expr {$pin_y - ($pin_y - $row_y0) % $row_h}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
}

if {$moved != 9} {
    error "memory_gates: $moved memory clock gates found, 9 expected"
}
puts "memory_gates: $moved gates placed at their macro clock pins"

source $::env(DESIGN_DIR)/spares.tcl
