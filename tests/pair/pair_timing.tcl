# ----------------------------------------------------------------------------
# pair_timing.tcl : boundary slacks of itria_pair at one corner
# ----------------------------------------------------------------------------

proc stop {message} {
    puts "pair timing: FAIL: $message"
    exit 1
}

foreach name {PAIR_MODE PAIR_CORNER PAIR_LIB_FILES PAIR_VERILOG PAIR_SDC PAIR_SLACKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set mode   $::env(PAIR_MODE)
set corner $::env(PAIR_CORNER)
if {$mode ni {flat model}} {
    stop "mode $mode is neither flat nor model"
}

# ============================================================================
# Libraries and netlists
# ============================================================================

# The cells are read in both modes, because the pair's input drivers are cells.
foreach file $::env(PAIR_LIB_FILES) {
    read_liberty $file
}

if {$mode eq "flat"} {
    read_verilog $::env(PAIR_NETLIST)
} else {
    read_liberty $::env(PAIR_MODEL)
}
read_verilog $::env(PAIR_VERILOG)
link_design itria_pair

# ============================================================================
# Parasitics, constraints and derates
# ============================================================================

# The flat pair reads one SPEF in which the nets that cross an instance pin
# are joined, and measures the mean clock arrival at its registers. The model
# pair takes that arrival from the flat pair's results.
if {$mode eq "flat"} {
    read_spef $::env(PAIR_SPEF)
    set ::clock_tree_built 1
} else {
    set reference [open $::env(PAIR_REFERENCE)]
    set header [gets $reference]
    close $reference
    if {![regexp {clock arrival clk ([-0-9.]+) pclk ([-0-9.]+)} $header -> core apb]} {
        stop "$::env(PAIR_REFERENCE) gives no clock arrival"
    }
    set ::pair_clock_arrival [dict create clk $core pclk $apb]
}

read_sdc $::env(PAIR_SDC)

# The flat pair carries the block's sign-off derates. The views hold them
# already, so the model instances get none.
if {$mode eq "flat"} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
    set memories [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late  1.10 -cell_delay $memories
}

# ============================================================================
# Boundary slacks
# ============================================================================

# An input pin of an instance is timed at the cells it feeds inside the
# instance (flat) or at its own checks (model). An output pin is timed at the
# pair port it drives, and the link outputs at the partner input pins. The
# clock pins carry no boundary path.
proc pin_slacks {pins} {
    set setup ""
    set hold  ""
    foreach pin $pins {
        foreach {side property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                if {[set $side] eq "" || $slack < [set $side]} {
                    set $side $slack
                }
            }
        }
    }
    return [list $setup $hold]
}

proc format_slack {slack} {
    if {$slack eq ""} {
        return "-"
    }
    return [format %.2f $slack]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set out [open $::env(PAIR_SLACKS) w]
puts $out [format "# %s %s: clock arrival clk %.2f pclk %.2f" $mode $corner \
    [dict get $::pair_clock_arrival clk] [dict get $::pair_clock_arrival pclk]]
set written 0
foreach instance {u_north u_south} {
    foreach pin [get_pins $instance/*] {
        set name [get_full_name $pin]
        set port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]
        if {$port ne "" && [get_full_name $port] in $clock_ports} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            if {$mode eq "flat"} {
                set loads {}
                foreach load [get_pins -quiet -of_objects [get_nets -quiet $name]] {
                    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
                        lappend loads $load
                    }
                }
            } else {
                set loads [list $pin]
            }
            lassign [pin_slacks $loads] setup hold
        } elseif {$direction eq "output" && $port ne ""} {
            lassign [pin_slacks [list $port]] setup hold
        } else {
            continue
        }
        puts $out [format "%-34s %10s %10s" $name [format_slack $setup] [format_slack $hold]]
        incr written
    }
}
close $out
puts "pair timing: $mode $corner: $written boundary pins written to $::env(PAIR_SLACKS)"

# ============================================================================
# Worst paths across the link
# ============================================================================

set link [get_pins {u_south/llr_in_*}]
report_checks -through $link -path_delay max -format full_clock -digits 2
report_checks -through $link -path_delay min -format full_clock -digits 2
