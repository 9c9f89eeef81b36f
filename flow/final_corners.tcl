# TIMING BY CORNER
# The final report reads the extracted parasitics once, which leaves fast-corner hold a few ps
# off. Each corner reads them for itself here.
set corners [lmap scene [sta::scenes] { $scene name }]
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set corners_report $::env(REPORTS_DIR)/6_corners.rpt
close [open $corners_report w]
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts [format "Corner %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  report_checks -path_delay max -scene $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $corners_report
  report_checks -path_delay min -scene $corner -group_path_count 5 -digits 1 >> $corners_report
  report_clock_latency -scene $corner -digits 1 >> $corners_report
  report_clock_skew -scene $corner -digits 1 >> $corners_report
}
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $corners_report
report_design_area

# STATIC DROP AT THE FEED POINTS
# The chip's M9 straps cross the block every 10.8 um, VDD and VSS in turn, and feed the M8 straps
# where they cross them. The SRAMs draw the power given for IR analysis.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {master watts} {fakeram7_256x256 6e-3 fakeram_256x128 4e-3 fakeregfile_128x64 2e-3 fakeregfile_64x64 2e-3 fakeram7_256x32 1e-3} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
  }
}
foreach {net first volts} [list VDD 2.43 $::env(VOLTAGE) VSS 13.23 0.0] {
  set sources $::env(REPORTS_DIR)/6_${net}_sources.csv
  set stream [open $sources w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      for {set x $first} {$x * $dbu < [$wire xMax]} {set x [expr {$x + 21.6}]} {
        puts $stream [format "%.3f, %.3f, 1.6, %s" $x $y $volts]
      }
    }
  }
  close $stream
  analyze_power_grid -net $net -corner [lindex $corners 0] -vsrc $sources \
    -voltage_file $::env(REPORTS_DIR)/6_${net}_voltage.csv
}
