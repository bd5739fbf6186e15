# ----------------------------------------------------------------------------
# gate_paths.tcl : worst enable paths of the clock gates, one corner
# ----------------------------------------------------------------------------

proc stop {message} {
    puts "gate paths: FAIL: $message"
    exit 1
}

foreach name {GATE_CORNER GATE_MODE GATE_LIB_FILES GATE_NETLIST GATE_SPEF GATE_SDC GATE_PATTERNS GATE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach path [concat $::env(GATE_LIB_FILES) $::env(GATE_NETLIST) $::env(GATE_SPEF) $::env(GATE_SDC)] {
    if {![file isfile $path]} {
        stop "missing input $path"
    }
}

# ============================================================================
# Routed netlist and parasitics
# ============================================================================

suppress_msg 1212
foreach file $::env(GATE_LIB_FILES) {
    read_liberty $file
}
read_verilog $::env(GATE_NETLIST)
link_design itria_ce
read_spef $::env(GATE_SPEF)

set ::clock_tree_built 1
foreach file $::env(GATE_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]

# ============================================================================
# Enable pins of the gates named
# ============================================================================

# Setup is read at SS and hold at FF, each from the worst path into ENA, in
# the time unit of the constraints (ps).
set side [expr {$::env(GATE_CORNER) eq "ss" ? "max" : "min"}]
set out  [open $::env(GATE_REPORT) w]
puts $out "# $::env(GATE_MODE) mode, corner $::env(GATE_CORNER), [expr {$side eq "max" ? "setup" : "hold"}] slack at ENA, ps"
set count 0
foreach pattern $::env(GATE_PATTERNS) {
    set gates [get_cells -quiet $pattern]
    if {[llength $gates] == 0} {
        stop "no gate matches $pattern"
    }
    foreach gate $gates {
        set pin [get_pins -quiet [get_full_name $gate]/ENA]
        if {[llength $pin] != 1} {
            stop "[get_full_name $gate] has no ENA pin"
        }
        set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $out [format "%-60s %9s" [get_full_name $gate] untimed]
            continue
        }
        set path  [lindex $paths 0]
        set start [get_full_name [get_property $path startpoint]]
        puts $out [format "%-60s %9.1f  from %s" [get_full_name $gate] \
                       [get_property $path slack] $start]
        incr count
    }
}
close $out
puts "gate paths: $::env(GATE_MODE) $::env(GATE_CORNER): $count gates timed"
