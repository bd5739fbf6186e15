# ----------------------------------------------------------------------------
# final_report.tcl : timing of the routed design by corner
# ----------------------------------------------------------------------------

# The final report reads the extracted SPEF once for all corners, which
# leaves the fast corner a few ps off. Each corner reads it on its own.
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set report $::env(REPORTS_DIR)/6_timing.rpt
set out [open $report w]
close $out

# ============================================================================
# Slack by corner
# ============================================================================

foreach scene {slow fast} {
    foreach side {max min} {
        report_checks -scenes $scene -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
            -format end >> $report
    }
}
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {fanout cap slew} >> $report

# ============================================================================
# Clock tree, electrical limits and area
# ============================================================================

report_clock_skew -scenes slow >> $report
report_clock_skew -scenes fast -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
