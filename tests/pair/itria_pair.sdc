# ----------------------------------------------------------------------------
# itria_pair.sdc : functional constraints of the abutted pair
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================

# Both instance clock pins see the edge at time 0 with no slew, as the views
# were written, and the trees inside the instances are propagated.
create_clock -name clk  -period 813.8 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [get_clocks {clk pclk}]

set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# The APB side crosses into clk under a handshake inside each instance, so the
# pair has no path between the two clocks.
set_clock_groups -asynchronous -group clk -group pclk

# ============================================================================
# Mode
# ============================================================================

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

set_load 4  [get_ports llr_out_*]
set_load 10 [get_ports -filter {direction == output} {north_* south_*}]

# ============================================================================
# Port budgets against the mean clock arrival
# ============================================================================

# As in the block, port budgets count from the mean clock arrival at the
# registers. The flat pair measures it. The model pair has no registers and
# is given the figures of the flat pair, so that both see the same budgets.
source /opt/signoff/sdc.tcl
if {![info exists ::pair_clock_arrival]} {
    set ::pair_clock_arrival [dict create clk [mean_clock_arrival clk] pclk [mean_clock_arrival pclk]]
}
set core [dict get $::pair_clock_arrival clk]
set apb  [dict get $::pair_clock_arrival pclk]

proc budget_inputs {clock arrival budget ports} {
    set_input_delay -clock $clock -max [expr {$arrival + $budget}] $ports
    set_input_delay -clock $clock -min $arrival $ports
}

proc budget_outputs {clock arrival budget ports} {
    set_output_delay -clock $clock -max [expr {$budget - $arrival}] $ports
    set_output_delay -clock $clock -min [expr {-$arrival}] $ports
}

# LLR bus
budget_inputs  clk $core 407 [get_ports llr_in_*]
budget_outputs clk $core 407 [get_ports llr_out_*]

foreach side {north south} {
    # Pilot stream
    budget_inputs  clk $core 366 [get_ports "${side}_pil_data* ${side}_pil_valid ${side}_pil_first ${side}_pil_noise*"]
    budget_outputs clk $core 366 [get_ports ${side}_pil_ready]

    # Estimate streams
    budget_inputs  clk $core 326 [get_ports "${side}_est_srv_ready ${side}_est_int_ready"]
    budget_outputs clk $core 326 [get_ports -filter {direction == output} ${side}_est_*]

    # APB3
    budget_inputs  pclk $apb 5000 [get_ports -filter {direction == input} ${side}_apb_*]
    budget_outputs pclk $apb 5000 [get_ports -filter {direction == output} ${side}_apb_*]

    # Scan, with chain 11 on the APB flops
    set core_in  {}
    set core_out {}
    for {set chain 0} {$chain < 11} {incr chain} {
        lappend core_in  ${side}_scan_in\[$chain\]
        lappend core_out ${side}_scan_out\[$chain\]
    }
    budget_inputs  clk  $core 407 [get_ports $core_in]
    budget_outputs clk  $core 407 [get_ports $core_out]
    budget_inputs  pclk $apb  407 [get_ports "${side}_scan_in\[11\]"]
    budget_outputs pclk $apb  407 [get_ports "${side}_scan_out\[11\]"]
}

# Resets
budget_inputs clk  $core 407 [get_ports rst_n]
budget_inputs pclk $apb  407 [get_ports presetn]

# The resets are asynchronous at the pins and enter synchronisers, which have
# no hold relation to either clock. Their one-period bound without clock
# latency is checked on the block alone, because a Liberty view cannot hold it.
set_false_path -hold -from [get_ports {rst_n presetn}]
