# Both corners are loaded, so that the port budgets refer to one register clock pin that lies
# near the mean clock arrival at each of them.
define_corners SS FF
foreach lib $::env(HANDOFF_LIBS_SS) { read_liberty -corner SS $lib }
foreach lib $::env(HANDOFF_LIBS_FF) { read_liberty -corner FF $lib }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The budgets count from the mean arrival at the registers only once the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_OUT)
