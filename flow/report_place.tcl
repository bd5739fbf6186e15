# ----------------------------------------------------------------------------
# report_place.tcl : slow-corner timing and cell mix after placement
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt

# ============================================================================
# Slack at the slow corner
# ============================================================================

with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
}
set out [open $report w]
puts $out $summary
close $out

report_checks -scenes slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -format end >> $report
report_checks -scenes slow -path_delay max -group_path_count 10 -fields {fanout} >> $report

# ============================================================================
# Cell mix
# ============================================================================

set counts [dict create all 0 taps 0 buffers 0 flops 0 L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    dict incr counts all
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    if {[regexp {^(BUF|HB)} $name]} {
        dict incr counts buffers
    }
    if {[regexp {^(SDF|DFF)} $name]} {
        dict incr counts flops
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        dict incr counts $vt
    }
}
set cells [expr {[dict get $counts all] - [dict get $counts taps]}]
set out [open $report a]
puts $out "\nstandard cells [dict get $counts all], taps [dict get $counts taps],\
    buffers [dict get $counts buffers], flops [dict get $counts flops]"
foreach vt {L SL R} {
    puts $out [format "%-3s %6d  %5.1f%% of cells without taps" $vt [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
}
close $out
