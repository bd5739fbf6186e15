# ----------------------------------------------------------------------------
# report_classes.tcl : worst path of every failing endpoint, one corner
# ----------------------------------------------------------------------------

proc stop {message} {
    puts "path classes: FAIL: $message"
    exit 1
}

foreach name {CLASS_LIB_FILES CLASS_NETLIST CLASS_SPEF CLASS_SDC CLASS_CHECK CLASS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach path [concat $::env(CLASS_LIB_FILES) $::env(CLASS_NETLIST) $::env(CLASS_SPEF) $::env(CLASS_SDC)] {
    if {![file isfile $path]} {
        stop "missing input $path"
    }
}
set check $::env(CLASS_CHECK)
if {$check ni {max min}} {
    stop "CLASS_CHECK is $check, not max or min"
}
set slack_limit 0.0
if {[info exists ::env(CLASS_SLACK_PS)] && $::env(CLASS_SLACK_PS) ne ""} {
    set slack_limit $::env(CLASS_SLACK_PS)
}

# ============================================================================
# Routed netlist and parasitics
# ============================================================================

suppress_msg 1212
foreach lib_file $::env(CLASS_LIB_FILES) {
    read_liberty $lib_file
}
read_verilog $::env(CLASS_NETLIST)
link_design itria_ce
read_spef $::env(CLASS_SPEF)

# The port budgets follow the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)

# ============================================================================
# Endpoints under the slack limit, worst path each
# ============================================================================

# One line a path: slack, start pin, end pin, and the instances in between.
# The SDC is in ps, so slacks are written in ps.
set paths [find_timing_paths -path_delay $check -group_path_count 200000 \
               -endpoint_path_count 1 -slack_max $slack_limit -unique_paths_to_endpoint]
set out [open $::env(CLASS_REPORT) w]
set count 0
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set through {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set cut [string last / $name]
        if {$cut > 0} {
            set instance [string range $name 0 [expr {$cut - 1}]]
            if {[lindex $through end] ne $instance} {
                lappend through $instance
            }
        }
    }
    puts $out [format "%.1f\t%s\t%s\t%s" $slack $start $end [join $through " "]]
    incr count
}
close $out
puts "path classes: $count endpoints under $slack_limit ps ($check) in $::env(CLASS_REPORT)"
