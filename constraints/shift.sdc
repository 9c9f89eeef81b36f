# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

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
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets straight into the logic through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 100 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set budget 4000

# clk ports, with chains 0 to 14
set clk_inputs [get_ports {rst_n spec_valid spec_data[*] coef_valid coef_data[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {spec_ready coef_ready soft_valid soft_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max $budget $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $budget $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# pclk ports, with chain 15
set pclk_inputs [get_ports {preset_n apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_strb[*] apb_prot[*] scan_in[15]}]
set pclk_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[15]}]
set_input_delay {*}$pclk_outside -max $budget $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -max $budget $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# CROSSINGS
# The chains never cross domains, and the tester runs clk and pclk from unrelated sources.
# One shift period bounds any path between them.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
# Unrelated sources give no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# One shift period bounds any path from pclk to clk.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
# Unrelated sources give no hold relation between the clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
