# ----------------------------------------------------------------------------
# timing_model.tcl : Liberty view of the routed block at one corner
# ----------------------------------------------------------------------------

# ============================================================================
# Corner libraries
# ============================================================================

# Only the corner of the view is loaded, or every arc takes the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
foreach file $::env(VIEW_LIB_FILES) {
    read_liberty $file
}

# ============================================================================
# Routed block, parasitics and constraints
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The constraints carry the sign-off derates and have no driving cells, whose
# delay on the clock port would enter every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The layout tool's own timer settings, which bring it to the sign-off timing
if {[info exists ::env(VIEW_TIMER_SETTINGS)]} {
    source $::env(VIEW_TIMER_SETTINGS)
}

# ============================================================================
# Extracted model
# ============================================================================

set raw_model $::env(VIEW_LIBERTY).raw
write_timing_model -library_name itria_ce_$corner -cell_name itria_ce $raw_model

set in [open $raw_model]
set lines [split [read $in] \n]
close $in

# Output pins with clock arcs, their related clock and own capacitance
set outputs {}
set pin ""
foreach line $lines {
    if {[string match {/\* generated-by:*} $line]} {
        continue
    }
    if {[regexp {^    pin\("(.*)"\) \{$} $line -> name]} {
        set pin $name
        set output 0
        set related ""
        set capacitance 0
    } elseif {$pin eq ""} {
        continue
    } elseif {[regexp {^      direction : output;} $line]} {
        set output 1
    } elseif {[regexp {^      capacitance : ([-0-9.e]+);} $line -> value]} {
        set capacitance $value
    } elseif {[regexp {^        related_pin : "(.*)";} $line -> clock]} {
        set related $clock
    } elseif {$output && [regexp {timing_type : (\w+);} $line -> type]} {
        if {$type ne "rising_edge"} {
            error "views: output $pin has a $type arc, which is not measured"
        }
        dict set outputs $pin [list $related $capacitance]
    } elseif {[regexp {^    \}$} $line]} {
        set pin ""
    }
}
if {![dict size $outputs]} {
    error "views: no clock-to-output arc found in $raw_model"
}

# ============================================================================
# Clock-to-output arcs by measurement
# ============================================================================

# write_timing_model leaves the derates out of clock-to-output arcs (up to
# 20 ps short at SS), and an output whose driver also drove a scan output came
# out 177 ps late. These arcs are measured on the derated block instead, over
# the clock slew and the load beyond the pin's own capacitance.
set clock_slews {0 20 40 80 160 320}
set loads       {0 1 2 4 8 16 32 64 96}

proc measure_outputs {ports} {
    global clock_slews loads arrivals transitions
    foreach slew $clock_slews {
        set_input_transition $slew [get_ports {clk pclk}]
        foreach load $loads {
            set_load $load $ports
            foreach port $ports {
                set name [get_full_name $port]
                foreach side {max min} {
                    foreach edge {rise fall} {
                        dict lappend arrivals $name,$side,$edge [get_property $port arrival_${side}_${edge}]
                        if {$slew == 0} {
                            dict lappend transitions $name,$side,$edge [get_property $port slew_${side}_${edge}]
                        }
                    }
                }
            }
        }
    }
}

# A scan output can share its driver with a functional output, as scan_out[0]
# did with llr_out_data[3], so the scan outputs are swept last and keep their
# constraint loads while the others are measured.
set arrivals    {}
set transitions {}
set scan_ports  {}
set other_ports {}
foreach name [dict keys $outputs] {
    if {[string match scan_out* $name]} {
        lappend scan_ports [get_ports $name]
    } else {
        lappend other_ports [get_ports $name]
    }
}
measure_outputs $other_ports
measure_outputs $scan_ports

# ============================================================================
# Clock insertion by measurement
# ============================================================================

# write_timing_model gives the insertion at the clock pins without the
# derates (11 ps under the late latency of clk at SS), although every arc
# of the view holds them. The earliest and latest clock pins of registers
# and memories are measured on the derated block instead, over the clock
# slews of the extracted tables.
set clock_ports {clk pclk}

set templates {}
set template ""
set clock_pin ""
set tree_templates {}
foreach line $lines {
    if {[regexp {^  lu_table_template\((\w+)\) \{$} $line -> name]} {
        set template $name
    } elseif {$template ne "" && [regexp {^    index_1\("(.*)"\);$} $line -> index]} {
        dict set templates $template [split $index ,]
        set template ""
    } elseif {[regexp {^    pin\("(.*)"\) \{$} $line -> name]} {
        set clock_pin [expr {$name in $clock_ports ? $name : ""}]
    } elseif {$clock_pin ne "" && [regexp {^        cell_rise\((\w+)\) \{$} $line -> name]} {
        dict set tree_templates $clock_pin $name
    }
}

proc clock_latency {clock} {
    with_output_to_variable text [list report_clock_latency -clocks $clock -digits 4]
    set latency {}
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> } $line -> edge]} {
            continue
        }
        if {$edge ne "" && [regexp {^ *([-0-9.]+) +([-0-9.]+) latency$} $line -> early late]} {
            dict set latency $edge [list $early $late]
        }
    }
    if {[dict size $latency] != 2} {
        error "views: no rise and fall latency of $clock"
    }
    return $latency
}

set insertions {}
foreach clock $clock_ports {
    if {![dict exists $tree_templates $clock]} {
        error "views: $clock has no insertion table in $raw_model"
    }
    foreach slew [dict get $templates [dict get $tree_templates $clock]] {
        set_input_transition $slew [get_ports $clock]
        dict for {edge times} [clock_latency $clock] {
            lassign $times early late
            dict lappend insertions $clock,min_clock_tree_path,$edge [format %.2f $early]
            dict lappend insertions $clock,max_clock_tree_path,$edge [format %.2f $late]
        }
    }
}

# ============================================================================
# Model with the measured arcs
# ============================================================================

proc table_rows {values width} {
    foreach value $values {
        if {![string is double -strict $value] || abs($value) > 1e9} {
            error "views: an output arc was not timed ($value)"
        }
    }
    set rows {}
    for {set start 0} {$start < [llength $values]} {incr start $width} {
        set row [lmap value [lrange $values $start [expr {$start + $width - 1}]] { format %.2f $value }]
        lappend rows "\"[join $row ,]\""
    }
    return [join $rows ", \\\n          "]
}

# Early times go in the group with an sdf_cond, as in the extracted model, so a
# timer takes the smaller group for hold and the larger one for setup.
proc timing_group {name related capacitance side} {
    global clock_slews loads arrivals transitions
    set index [join [lmap load $loads { format %.4f [expr {$load + $capacitance}] }] ,]
    set group "      timing() \{\n        related_pin : \"$related\";\n        timing_type : rising_edge;\n"
    if {$side eq "min"} {
        append group "        sdf_cond : \"1'b1\";\n"
    }
    foreach edge {rise fall} {
        append group "        cell_$edge\(clock_to_output\) \{\n"
        append group "          index_1(\"[join $clock_slews ,]\");\n"
        append group "          index_2(\"$index\");\n"
        append group "          values([table_rows [dict get $arrivals $name,$side,$edge] [llength $loads]]);\n"
        append group "        \}\n"
        append group "        ${edge}_transition\(output_slew\) \{\n"
        append group "          index_1(\"$index\");\n"
        append group "          values([table_rows [dict get $transitions $name,$side,$edge] [llength $loads]]);\n"
        append group "        \}\n"
    }
    append group "      \}"
    return $group
}

# Output timing groups and insertion values replaced, the rest kept as
# extracted
set out [open $::env(VIEW_LIBERTY) w]
set view_target [expr {[info exists ::env(VIEW_TARGET)] ? $::env(VIEW_TARGET) : "handoff-views"}]
puts $out "/* Written by make $view_target from the routed block; do not edit. */"
set pin ""
set skipping 0
set clock_pin ""
set tree ""
set tree_edge ""
foreach line $lines {
    if {[string match {/\* generated-by:*} $line]} {
        continue
    }
    if {[regexp {^    pin\("(.*)"\) \{$} $line -> name]} {
        set clock_pin [expr {$name in $clock_ports ? $name : ""}]
        set tree ""
    } elseif {$clock_pin ne "" && [regexp {^        timing_type : (\w+);$} $line -> type]} {
        set tree [expr {$type in {min_clock_tree_path max_clock_tree_path} ? $type : ""}]
    } elseif {$tree ne "" && [regexp {^        cell_(rise|fall)\(\w+\) \{$} $line -> tree_edge]} {
        puts $out $line
        continue
    } elseif {$tree ne "" && $tree_edge ne "" && [regexp {^ *values\(} $line]} {
        puts $out " values(\"[join [dict get $insertions $clock_pin,$tree,$tree_edge] ,]\");"
        set tree_edge ""
        continue
    }
    if {[regexp {^  cell \(} $line]} {
        puts $out "  lu_table_template(clock_to_output) \{"
        puts $out "    variable_1 : input_net_transition;"
        puts $out "    variable_2 : total_output_net_capacitance;"
        puts $out "  \}"
        puts $out "  lu_table_template(output_slew) \{"
        puts $out "    variable_1 : total_output_net_capacitance;"
        puts $out "  \}"
    }
    if {[regexp {^    pin\("(.*)"\) \{$} $line -> name]} {
        set pin [expr {[dict exists $outputs $name] ? $name : ""}]
    } elseif {$pin ne "" && $line eq "      timing() \{"} {
        set skipping 1
        continue
    } elseif {$skipping} {
        if {$line eq "      \}"} {
            set skipping 0
        }
        continue
    } elseif {$pin ne "" && $line eq "    \}"} {
        lassign [dict get $outputs $pin] related capacitance
        puts $out [timing_group $pin $related $capacitance min]
        puts $out [timing_group $pin $related $capacitance max]
        set pin ""
    }
    puts $out $line
}
close $out
file delete $raw_model
puts "views: itria_ce_$corner with [dict size $outputs] measured output pins and the insertion of [join $clock_ports { and }]"
