# SETUP
set_thread_count $::env(SYNTH_THREADS)
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
# Registers keep their names, their number and their polarity, so that scan, the equivalence
# check and sign-off's register checks all see the registers of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates that the RTL places stay, also any that logic holds open, and so do the kit cells
# of the reset synchronizers' test bypass.
set_dont_touch [get_cells -hierarchical *.u_icg]
set_dont_touch [get_cells -hierarchical *.u_bypass_*]

# Synthesis counts a bound on an unclocked input from a late start, so the reset assertion
# paths look out of reach and the whole clock is relaxed (FLOW-042). Layout times them under
# the SDC's bound; synthesis leaves them out.
set_false_path -from [get_ports {rst_n preset_n}]

# BUILD
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.txt
report_checks -path_count 5 > $::env(SYNTH_REPORTS)/synth_paths.txt
report_estimate -path_count 10 > $::env(SYNTH_REPORTS)/synth_estimate.txt
write_netlist $::env(SYNTH_NETLIST)
