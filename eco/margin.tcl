foreach lef $::env(MARGIN_LEFS) { read_lef $lef }
foreach lib $::env(MARGIN_LIBS) { read_liberty $lib }
read_def $::env(MARGIN_DEF)
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
source $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] classes.tcl]
eco_classes "$::env(MARGIN_MODE) $::env(MARGIN_CORNER)" "" $::env(MARGIN_NEAR_PS)
