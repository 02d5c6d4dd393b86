# Biwa-NCM functional mode (ps, fF)

set core_period 941.0
set ring_period 10000.0

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM models have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeram_256x64}]

# Test pins
# Functional mode: synchronized resets in use, no reset bypass
set_case_analysis 0 [get_ports scan_mode]

# The layout flow sets SCAN_ENABLE_FREE and leaves scan_en free, because an ICG whose test enable is held
# passes no clock edge in the timer and the shift paths would get no hold repair.
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
  # Functional mode: no shift
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival clk]
set ring_ports [at_mean_arrival ring_clk]
set core_test_budget [expr {0.4 * $core_period}]
set ring_test_budget [expr {0.4 * $ring_period}]

# DFE samples, west edge
set dfe_inputs [get_ports {dfe_valid dfe_first dfe_i[*] dfe_q[*]}]
set_input_delay {*}$core_ports -max 380.0 $dfe_inputs
set_input_delay {*}$core_ports -min 0.0 $dfe_inputs

# Commands and reports, east edge
set controller_inputs [get_ports {cmd_valid cmd_data[*] rpt_ready}]
set_input_delay {*}$core_ports -max 420.0 $controller_inputs
set_input_delay {*}$core_ports -min 0.0 $controller_inputs
set controller_outputs [get_ports {cmd_ready rpt_valid rpt_data[*]}]
set_output_delay {*}$core_ports -max 470.0 $controller_outputs
set_output_delay {*}$core_ports -min 0.0 $controller_outputs

# Configuration ring, north edge
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in[*]}]
set_input_delay {*}$ring_ports -max 4000.0 $ring_inputs
set_input_delay {*}$ring_ports -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out[*]}]
set_output_delay {*}$ring_ports -max 4000.0 $ring_outputs
set_output_delay {*}$ring_ports -min 0.0 $ring_outputs

# Reset and test pins, south edge
set core_test_inputs [get_ports {rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_ports -max $core_test_budget $core_test_inputs
set_input_delay {*}$core_ports -min 0.0 $core_test_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_ports -max $core_test_budget $core_scan_outputs
set_output_delay {*}$core_ports -min 0.0 $core_scan_outputs

# Chain 7 holds the ring registers alone, so its ends are timed on the ring clock.
set_input_delay {*}$ring_ports -max $ring_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_ports -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_ports -max $ring_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_ports -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
# Both resets are asserted asynchronously and released through a two-flop reset synchronizer, so each
# gets a bound of one period of its own clock in place of a removal check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Every crossing is a four-phase handshake through two-flop synchronizers with the data held stable by
# the sender. One core period bounds the data well inside the two synchronizer cycles of either side.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
