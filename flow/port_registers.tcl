# ----------------------------------------------------------------------------
# port_registers.tcl : estimate and pilot port registers at their pins
# ----------------------------------------------------------------------------

# At 739.8 ps the estimate outputs keep 296 ps for the wire to the modem, so
# the register behind each est_* output, and the register behind each pilot
# input, is moved in front of its pin after global placement. Repair then
# buffers the paths that reach it, and detailed placement takes the nearest
# free site.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set inset     [expr {round(2.0 * $dbu)}]
set row_y0    [[[lindex [$block getRows] 0] getBBox] yMin]
set row_h     [[[lindex [$block getRows] 0] getSite] getHeight]
set site_w    [[[lindex [$block getRows] 0] getSite] getWidth]

# The register that drives a net, through buffers and inverters
proc port_register_driver {net} {
    for {set hop 0} {$hop < 6} {incr hop} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [$driver getMaster]
        if {[$master isSequential]} {
            return $driver
        }
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The registers that a net loads, through buffers and inverters
proc port_register_loads {net} {
    set found {}
    set nets [list $net]
    for {set hop 0} {$hop < 6 && [llength $nets] > 0} {incr hop} {
        set next {}
        foreach each $nets {
            foreach iterm [$each getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    lappend found $inst
                } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

proc port_register_place {inst pin_box core inset row_y0 row_h site_w} {
    set width [[$inst getMaster] getWidth]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] > ([$core xMin] + [$core xMax]) / 2} {
        set x [expr {[$core xMax] - $inset - $width}]
    } else {
        set x [expr {[$core xMin] + $inset}]
    }
    set x [expr {$x - ($x - [$core xMin]) % $site_w}]
    set y [expr {$pin_y - ($pin_y - $row_y0) % $row_h}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Estimate outputs and pilot inputs
# ============================================================================

set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    if {[string match est_* $name] && [$bterm getIoType] eq "OUTPUT"} {
        set register [port_register_driver $net]
        if {$register eq ""} {
            error "port_registers: no register drives $name"
        }
        port_register_place $register $pin_box $core $inset $row_y0 $row_h $site_w
        incr moved
    } elseif {[string match pil_* $name] && [$bterm getIoType] eq "INPUT"} {
        set registers [port_register_loads $net]
        if {[llength $registers] == 0} {
            error "port_registers: $name loads no register"
        }
        foreach register $registers {
            port_register_place $register $pin_box $core $inset $row_y0 $row_h $site_w
            incr moved
        }
    }
}
puts "port_registers: $moved registers placed at their pins"

source $::env(DESIGN_DIR)/memory_gates.tcl
