# ----------------------------------------------------------------------------
# port_arrival.tcl : clock arrival at the port registers, one corner
# ----------------------------------------------------------------------------

proc stop {message} {
    puts "port arrival: FAIL: $message"
    exit 1
}

foreach name {ARRIVAL_CORNER ARRIVAL_LIB_FILES ARRIVAL_NETLIST ARRIVAL_SPEF ARRIVAL_SDC ARRIVAL_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set corner $::env(ARRIVAL_CORNER)
foreach path [concat $::env(ARRIVAL_LIB_FILES) $::env(ARRIVAL_NETLIST) $::env(ARRIVAL_SPEF) $::env(ARRIVAL_SDC)] {
    if {![file isfile $path]} {
        stop "missing input $path"
    }
}

# Interfaces by port name. Every port other than a clock must belong to one.
# scan_en and scan_mode are held by case analysis in the functional mode, so
# the scan registers are those of scan_in and scan_out alone.
set interfaces {
    llr_in  {llr_in_*}
    llr_out {llr_out_*}
    pil     {pil_*}
    est_srv {est_srv_*}
    est_int {est_int_*}
    apb     {apb_*}
    reset   {rst_n presetn}
    scan    {scan_*}
}

# ============================================================================
# Routed netlist and parasitics
# ============================================================================

suppress_msg 1212
foreach file $::env(ARRIVAL_LIB_FILES) {
    read_liberty $file
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design itria_ce
read_spef $::env(ARRIVAL_SPEF)

# The port budgets in the SDC follow the built tree. The derates are taken
# off again, so that each arrival is the tree's own at the corner.
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

sta::worst_slack_cmd max
sta::worst_slack_cmd min

# ============================================================================
# Registers of each interface
# ============================================================================

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set assigned [dict create]
foreach {interface patterns} $interfaces {
    foreach port [get_ports -quiet $patterns] {
        dict lappend assigned [get_full_name $port] $interface
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    if {![dict exists $assigned $name]} {
        stop "port $name belongs to no interface"
    }
    if {[llength [dict get $assigned $name]] > 1} {
        stop "port $name belongs to [join [dict get $assigned $name] { and }]"
    }
}

# The registers of an interface launch its outputs or capture its inputs,
# through any logic that the functional mode times. Clock gates that an
# input enables are counted, but they are not port registers.
proc clock_pins {instance} {
    set pins {}
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    return $pins
}

set registers [dict create]
set gates     [dict create]
foreach {interface patterns} $interfaces {
    dict set registers $interface {}
    dict set gates $interface 0
    foreach port [get_ports -quiet $patterns] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -flat -endpoints_only]
        } else {
            set ends [get_fanin -to $port -flat -startpoints_only]
        }
        foreach end $ends {
            if {[$end is_top_level_port]} {
                continue
            }
            set instance [$end instance]
            if {[string match ICG* [get_property $instance ref_name]]} {
                dict incr gates $interface
                continue
            }
            set pins [clock_pins $instance]
            if {![llength $pins]} {
                stop "[get_full_name $end] of $interface is on no register"
            }
            foreach pin $pins {
                dict set registers $interface [get_full_name $pin] 1
            }
        }
    }
}

foreach {interface patterns} $interfaces {
    set count [dict size [dict get $registers $interface]]
    puts [format "port arrival: %-8s %5d registers, %d clock gates" $interface $count [dict get $gates $interface]]
    if {!$count} {
        stop "$interface reaches no register"
    }
}

# ============================================================================
# Arrival at each register clock pin
# ============================================================================

# The rising edge at the pin, midway between its early and late arrival,
# counted from the edge at the clock port and with the SDC's driving cell.
proc pin_arrival {name} {
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        stop "$name is clocked by [llength $clocks] clocks"
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} {
            stop "$name has no $side clock arrival"
        }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    return [list [get_full_name [lindex $clocks 0]] [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]
}

set groups [dict create]
set lines {}
dict for {interface pins} $registers {
    foreach name [dict keys $pins] {
        lassign [pin_arrival $name] clock time
        dict lappend groups "$interface $clock" $time
        lappend lines [format "%-8s %-5s %8.2f  %s" $interface $clock $time $name]
    }
}

# ============================================================================
# Report
# ============================================================================

# Interfaces in the order of the table above, then clocks by name
proc compare_groups {left right} {
    set order [dict keys $::interfaces]
    set by_interface [expr {[lsearch $order [lindex $left 0]] - [lsearch $order [lindex $right 0]]}]
    if {$by_interface} {
        return $by_interface
    }
    return [string compare [lindex $left 1] [lindex $right 1]]
}

set netlist [file normalize $::env(ARRIVAL_NETLIST)]
set spef    [file normalize $::env(ARRIVAL_SPEF)]
set report  [open $::env(ARRIVAL_REPORT) w]
puts $report "# clock arrival at port registers, corner $corner, ps"
puts $report "# netlist $netlist"
puts $report "# parasitics $spef"
puts $report "# constraints [file normalize $::env(ARRIVAL_SDC)]"
puts $report [format "# %-8s %-5s %9s %8s %8s %8s" interface clock registers min mean max]
foreach key [lsort -command compare_groups [dict keys $groups]] {
    lassign $key interface clock
    set times [dict get $groups $key]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-10s %-5s %9d %8.2f %8.2f %8.2f" $interface $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
close $report

set detail [open [file rootname $::env(ARRIVAL_REPORT)].registers w]
puts $detail [join [lsort $lines] \n]
close $detail

puts "port arrival: $corner: [dict size $groups] interface clocks written to $::env(ARRIVAL_REPORT)"
