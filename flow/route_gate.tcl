# GLOBAL ROUTE GATE
# Detailed routing starts only on a design that global routing has closed: no overflow left,
# hold met, and setup missed by no more than the router's own wires tend to give back.
set faults 0
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  if {[file size $report] > 0} {
    puts "Global route left overflow, listed in $report"
    incr faults
  }
}
set setup_floor [expr {-0.02 * [get_property [get_clocks clk] period]}]
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts [format "Global route, %s corner: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  if {$setup < $setup_floor || $hold < 0} { incr faults }
}
if {$faults} {
  utl::error FLW 950 "global route has not closed ($faults faults): read the congestion and the worst paths before detailed routing"
}
