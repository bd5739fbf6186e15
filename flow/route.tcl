# ----------------------------------------------------------------------------
# route.tcl : slack by corner after global routing and repair
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/5_grt_timing.rpt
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
    foreach side {max min} {
        report_checks -scenes $scene -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
            -format end >> $report
    }
}
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report
report_clock_skew -scenes slow >> $report
report_design_area >> $report
