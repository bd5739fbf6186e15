# ----------------------------------------------------------------------------
# abstract.tcl : LEF abstract of the routed block
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_final.odb

# Every layer that the block uses is closed over the whole die, so the chip
# routes over it on M8 and M9 only and reaches the pins at the edges.
set raw_abstract $::env(VIEW_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw_abstract

set in [open $raw_abstract]
set text [read $in]
close $in

# The writer's own header names the tool and its build, which would change
# the kept view with every tool update.
regsub -all -line {^# generated-by:.*\n} $text {} text
set out [open $::env(VIEW_LEF) w]
set view_target [expr {[info exists ::env(VIEW_TARGET)] ? $::env(VIEW_TARGET) : "handoff-views"}]
puts $out "# Written by make $view_target from the routed block; do not edit."
puts -nonewline $out $text
close $out
file delete $raw_abstract
