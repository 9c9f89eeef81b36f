# MODES
# Both modes are timed at both corners in one session, so that every repair sees all four scenes.
# The SDCs count port budgets from the mean clock arrival, which needs the parasitics first.
set ::clock_tree_built 1
set_mode func
set_mode shift
define_scene shift_SS -mode shift -liberty $::env(ECO_SLOW_LIBS)
define_scene shift_FF -mode shift -liberty $::env(ECO_FAST_LIBS)
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
set_mode func
source $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
set_mode shift
source $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
set scenes {func SS SS func FF FF shift SS shift_SS shift FF shift_FF}

proc worst {side} {
  set slack 1e9
  foreach {mode corner scene} $::scenes {
    set slack [expr {min($slack, [worst_slack -$side -scene $scene])}]
  }
  return $slack
}
