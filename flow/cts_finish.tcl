set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Drivers of the nets under root that clock flops, by way of the tree's buffers only. Nets that
# feed only clock gates lie higher in the tree and are passed over.
proc leaf_drivers {block root} {
  set drivers {}
  set nets [list $root]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[is_register $inst]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
      lappend drivers [$driver getInst]
    }
  }
  return $drivers
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside the pin, a sibling of the nearest leaf
# buffer of its clock's tree: same cell, same input net, so the SRAM is clocked with the
# registers around it.
set hung 0
foreach entry $::fde_sram_clocks {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set leaves [leaf_drivers $block $root]
  if {![llength $leaves]} {
    $iterm connect $root
    continue
  }
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  foreach input [$nearest getITerms] {
    if {[$input isInputSignal]} { set source_net [$input getNet] }
  }
  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$hung"]
  set net [odb::dbNet_create $block "clknet_sram_$hung"]
  $net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} { $buffer_pin connect $source_net }
    if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $net }
  }
  $iterm connect $net
  # The pin sits on the macro's edge: the buffer goes just outside it, in the channel.
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - [$master getWidth] - round(1.0 * $dbu)}]
  } else {
    set x [expr {[$box xMax] + round(1.0 * $dbu)}]
  }
  $buffer setLocation $x [expr {min($pin_y, [$box yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  incr hung
}
puts "SRAM clock pins on the register tree: $hung buffered, [expr {[llength $::fde_sram_clocks] - $hung}] direct"
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which is known only now.
set ::clock_tree_built 1
source $::env(FDE_SDC)
set_propagated_clock [all_clocks]
# scan_en is freed, untimed, so that repair also pads the short shift paths into scan inputs.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# TREE REPORT
set tree_report $::env(REPORTS_DIR)/4_clock_tree.rpt
close [open $tree_report w]
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  report_clock_latency -scene $corner -digits 1 >> $tree_report
  report_clock_skew -scene $corner -digits 1 >> $tree_report
  report_clock_skew -hold -scene $corner -digits 1 >> $tree_report
  foreach entry $::fde_sram_clocks {
    lassign $entry inst_name pin_name
    report_arrival -scene $corner -digits 1 [get_pins $inst_name/$pin_name] >> $tree_report
  }
}

# REPAIR
repair_design_helper
repair_timing_helper

# SHIFT MODE
# Some hold and removal checks exist in scan shift alone: scan_in[15] is a pclk input there, and
# the reset inputs keep their removal checks. Hold is repaired once more under the shift
# constraints, and then the functional ones return. A later SDC adds to the one before, so the
# bounds on the resets that only one mode sets are taken off between them.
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
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
