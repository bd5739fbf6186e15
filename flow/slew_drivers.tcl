# ----------------------------------------------------------------------------
# slew_drivers.tcl : drivers of nets over the slew limit at SS
# ----------------------------------------------------------------------------

# The router's timer reads the extracted nets as lumped loads and saw 124 ps
# where the sign-off timer, with the wire resistance, saw 332 ps on a long
# test-enable net. This pass times the routed netlist as sign-off does and
# lists the driver of every net with a pin over its limit, for the ECO.
proc stop {message} {
    puts "slew drivers: FAIL: $message"
    exit 1
}

foreach name {SLEW_LIB_FILES SLEW_NETLIST SLEW_SPEF SLEW_SDC SLEW_DRIVERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach path [concat $::env(SLEW_LIB_FILES) $::env(SLEW_NETLIST) $::env(SLEW_SPEF) $::env(SLEW_SDC)] {
    if {![file isfile $path]} {
        stop "missing input $path"
    }
}

suppress_msg 1212
foreach lib_file $::env(SLEW_LIB_FILES) {
    read_liberty $lib_file
}
read_verilog $::env(SLEW_NETLIST)
link_design itria_ce
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

# ============================================================================
# Violating pins and their drivers
# ============================================================================

with_output_to_variable report {
    report_check_types -max_slew -violators -digits 4
}
set drivers [dict create]
set pins    0
foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    incr pins
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        stop "cannot find pin $name"
    }
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        stop "net [get_full_name $net] of $name has no single driver"
    }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
}
set out [open $::env(SLEW_DRIVERS) w]
foreach name [lsort [dict keys $drivers]] {
    puts $out $name
}
close $out
puts "slew drivers: $pins pins over the limit, [dict size $drivers] drivers in $::env(SLEW_DRIVERS)"
