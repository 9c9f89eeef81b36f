source [file join [file dirname [info script]] .. flow cts_finish.tcl]

# POWER RECOVERY
# Paths with slack over the margin give it up for smaller cells and higher thresholds. Hold is
# repaired again in both modes afterwards, since smaller cells also change the short paths.
repair_timing -recover_power 100 -setup_margin $::env(FDE_RECOVERY_MARGIN) -verbose
unset_path_exceptions -from [get_ports {rst_n preset_n}]
source $::env(FDE_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_input_delay -clock clk [get_ports rst_n]
unset_input_delay -clock pclk [get_ports preset_n]
source $::env(FDE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
