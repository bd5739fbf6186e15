# ----------------------------------------------------------------------------
# cts.tcl : constraints on the built tree and timing repair
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints on the built tree
# ============================================================================

# The port budgets count from the mean arrival at the registers, which the
# SDC reads from the propagated tree once this flag is set.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# scan_en is left free here, so that the shift paths into SI get their hold
# repaired. Its own paths to SE are false: it is a static level in every
# mode, held by case analysis in the sign-off SDCs.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ============================================================================
# Scan order on the built tree
# ============================================================================

source $::env(DESIGN_DIR)/scan_order.tcl

# ============================================================================
# Output buffers
# ============================================================================

# The chains are stitched after the ports were buffered, so a scan_out can
# hang on a flop that also drives logic. Such a port gets a buffer of its
# own, kept from the repairs by dont_touch.
foreach port [all_outputs] {
    set net    [get_nets -of_objects $port]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $port \
                    -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
}

estimate_parasitics -placement

# ============================================================================
# Repair at both corners
# ============================================================================

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Report
# ============================================================================

set report $::env(REPORTS_DIR)/4_cts_repair.rpt
with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}
set out [open $report w]
puts $out $summary
close $out

foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -format end >> $report
    report_checks -scenes $scene -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -format end >> $report
}
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout} >> $report
report_clock_skew -scenes slow >> $report
report_design_area >> $report
