# ----------------------------------------------------------------------------
# itria_ce_1_3_shift.sdc : scan shift mode constraints of release 1.3
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ============================================================================
# Mode
# ============================================================================

# Shift mode: clock gates open, synchronised resets released, memories disabled
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan multiplexers pass the chain
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only, so they carry 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]

# ============================================================================
# Port budgets against the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# LLR bus
set_input_delay  {*}$core -max 5000 [get_ports llr_in_*]
set_input_delay  {*}$core -min 0    [get_ports llr_in_*]
set_output_delay {*}$core -max 5000 [get_ports llr_out_*]
set_output_delay {*}$core -min 0    [get_ports llr_out_*]

# Pilot stream
set_input_delay  {*}$core -max 5000 [get_ports {pil_data* pil_valid pil_first pil_noise*}]
set_input_delay  {*}$core -min 0    [get_ports {pil_data* pil_valid pil_first pil_noise*}]
set_output_delay {*}$core -max 5000 [get_ports pil_ready]
set_output_delay {*}$core -min 0    [get_ports pil_ready]

# Estimate streams
set_input_delay  {*}$core -max 5000 [get_ports {est_srv_ready est_int_ready}]
set_input_delay  {*}$core -min 0    [get_ports {est_srv_ready est_int_ready}]
set_output_delay {*}$core -max 5000 [get_ports -filter {direction == output} est_*]
set_output_delay {*}$core -min 0    [get_ports -filter {direction == output} est_*]

# APB3
set_input_delay  {*}$apb  -max 5000 [get_ports -filter {direction == input} apb_*]
set_input_delay  {*}$apb  -min 0    [get_ports -filter {direction == input} apb_*]
set_output_delay {*}$apb  -max 5000 [get_ports -filter {direction == output} apb_*]
set_output_delay {*}$apb  -min 0    [get_ports -filter {direction == output} apb_*]

# Resets
set_input_delay  {*}$core -max 5000 [get_ports rst_n]
set_input_delay  {*}$core -min 0    [get_ports rst_n]
set_input_delay  {*}$apb  -max 5000 [get_ports presetn]
set_input_delay  {*}$apb  -min 0    [get_ports presetn]

# Scan, with chain 11 on the APB flops
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                              scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                              scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set apb_scan_in   [get_ports {scan_in[11]}]
set apb_scan_out  [get_ports {scan_out[11]}]

set_input_delay  {*}$core -max 5000 [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core -min 0    [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core -max 5000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out
set_input_delay  {*}$apb  -max 5000 $apb_scan_in
set_input_delay  {*}$apb  -min 0    $apb_scan_in
set_output_delay {*}$apb  -max 5000 $apb_scan_out
set_output_delay {*}$apb  -min 0    $apb_scan_out

# ============================================================================
# Asynchronous inputs and clock crossings
# ============================================================================

# rst_n and presetn are asynchronous and enter two-flop synchronisers, which
# scan_mode holds released, so the wire is bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# The APB handshake crossings keep the functional bound of one core period,
# since the wires are the same in both modes
set_max_delay 739.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The held APB request has no hold relation to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge and the read data crossing back keep the same bound
set_max_delay 739.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The held read data has no hold relation to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
