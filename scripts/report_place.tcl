# SLOW CORNER
foreach lef $::env(REPORT_LEFS) { read_lef $lef }
foreach library $::env(REPORT_LIBS) { read_liberty $library }
read_def $::env(REPORT_DEF)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

# SETUP AND LIMITS
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from [all_inputs] -group_path_count 1 -digits 1
report_checks -path_delay max -to [all_outputs] -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
