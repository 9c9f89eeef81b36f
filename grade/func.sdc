# CLOCKS
create_clock -name clk -period 800 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own arcs get 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional mode, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 75 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Spectra
set_input_delay {*}$clk_outside -max 320 [get_ports {spec_valid spec_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {spec_valid spec_data[*]}]
set_output_delay {*}$clk_outside -max 320 [get_ports spec_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports spec_ready]

# Coefficients
set_input_delay {*}$clk_outside -max 360 [get_ports {coef_valid coef_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {coef_valid coef_data[*]}]
set_output_delay {*}$clk_outside -max 320 [get_ports coef_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports coef_ready]

# Soft symbols
set_output_delay {*}$clk_outside -max 320 [get_ports {soft_valid soft_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {soft_valid soft_data[*]}]

# Scan and test
# Chain 15 holds the pclk registers, so its ports count against pclk, the others against clk.
set clk_scan_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 320 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 320 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$pclk_outside -max 320 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max 320 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

# APB
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_strb[*] apb_prot[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$pclk_outside -max 2500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 2500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# RESETS
# rst_n asserts asynchronously and only clears the clk reset synchronizer, so one clk period bounds it.
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_n]
# The synchronizer releases rst_n on the clock, so its arrival needs no hold check.
set_false_path -hold -from [get_ports rst_n]
# preset_n asserts asynchronously and only clears the pclk reset synchronizer, so one pclk period bounds it.
set_max_delay -ignore_clock_latency 5000 -from [get_ports preset_n]
# The synchronizer releases preset_n on the clock, so its arrival needs no hold check.
set_false_path -hold -from [get_ports preset_n]

# CROSSINGS
# Status goes to pclk by a four-phase handshake, and its request passes a two-flop synchronizer.
# One clk period bounds the request and the held word, far under the two pclk edges that pass before capture.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk] -to [get_clocks pclk]
# The held status word is stable for the whole handshake, so the crossing needs no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The counter clear and the acknowledge reach clk through two-flop synchronizers, bounded by one clk period.
set_max_delay -ignore_clock_latency 800 -from [get_clocks pclk] -to [get_clocks clk]
# A synchronized level has no hold relation to the other clock.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
