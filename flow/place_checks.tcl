set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

# FUNCTIONAL MODE
# Repair ran with scan_en free and untimed. The checks see the SDC's functional mode again.
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# SUPPLIES
# Cells that repair added since the grid was built get their supply pins here. The cells are
# not legalized yet, so the grid is judged on its own shapes.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "Supply grid $net: $message"
    incr faults
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    puts "Macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Macro $name lies outside the core"
    incr faults
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Macro $name overlaps [$other getName]"
      incr faults
    }
  }
}

# CONSTRAINTS
set report $::env(REPORTS_DIR)/unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $report
if {[file size $report] > 0} {
  puts "Unconstrained endpoints, listed in $report"
  incr faults
}

# VERDICT
if {$faults} {
  utl::error FLW 940 "$faults faults in the placed design"
}
puts "Placed design: constraints, macros and supplies are sound"
