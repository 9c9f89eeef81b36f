set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA
# Flops count at the size of their scan twins, which replace them right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_[A-Z]+)$} $name -> size flavor]} {
    set twin [$db findMaster SDFH$size$flavor]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# TAPS
# One tap every 25 um of each row, and one at each end.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set row_height [expr {double([$tap getHeight]) / $dbu}]

# CORE AND DIE
# The outline was frozen with the RTL: a 2:1 die whose core held the frozen netlist's cells,
# taps and macros at the target utilization, with the core height rounded up to whole rows.
# It is set here by its row count, and the current netlist's utilization is printed against it.
# A derivative may give another die aspect in FDE_ASPECT (width over height).
set margin $::env(FDE_CORE_MARGIN)
set aspect 2.0
if {[info exists ::env(FDE_ASPECT)]} { set aspect $::env(FDE_ASPECT) }
set core_height [expr {$::env(FDE_CORE_ROWS) * $row_height}]
set core_width [expr {$aspect * $core_height + ($aspect - 1.0) * 2.0 * $margin}]
set taps [expr {$::env(FDE_CORE_ROWS) * (2 + $core_width / 25.0)}]
set tap_share [expr {$taps * $tap_area / ($core_width * $core_height)}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height) + $tap_share}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "Outline: cells %.0f um2 (scan size), macros %.0f um2, taps %.1f%%, utilization %.1f%%, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area [expr {100 * $tap_share}] [expr {100 * $utilization}] $core_width $core_height $die_width $die_height]
