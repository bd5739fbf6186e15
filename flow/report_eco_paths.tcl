# ----------------------------------------------------------------------------
# report_eco_paths.tcl : worst paths through the ECO cells
# ----------------------------------------------------------------------------

foreach name {ECO_NETLIST ECO_SPEF ECO_SDC ECO_LIB_FILES ECO_CELLS ECO_ENDPOINTS ECO_CHECK ECO_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco paths: FAIL: $name is not set"
    exit 1
  }
}

# ============================================================================
# Design, parasitics and mode
# ============================================================================

foreach file $::env(ECO_LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(ECO_NETLIST)
link_design itria_ce
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# ============================================================================
# Paths
# ============================================================================

# Paths through the outputs of the spare cells that the edits took, and the
# worst path to each register pin whose net the edits changed.
set through_pins {}
foreach name $::env(ECO_CELLS) {
  set pins [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  if {[llength $pins] == 0} {
    puts "eco paths: FAIL: no output pin on $name"
    exit 1
  }
  lappend through_pins {*}$pins
}
set end_pins {}
foreach name $::env(ECO_ENDPOINTS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts "eco paths: FAIL: no pin $name"
    exit 1
  }
  lappend end_pins $pin
}

set delay_type [expr {$::env(ECO_CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay_type -to $end_pins -format end -group_path_count 20 \
  -endpoint_path_count 1 > $::env(ECO_PATHS)
report_checks -path_delay $delay_type -through $through_pins -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 >> $::env(ECO_PATHS)
puts "eco paths: [llength $through_pins] spare outputs, [llength $end_pins] endpoints, $delay_type delay"
