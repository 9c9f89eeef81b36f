# SPARE CELLS
# Groups of spare gates and flops spread over the core after global placement, so that a later
# change can be made in metal alone. Each group has its own tie-low cell, which holds every input
# of the group, the flops' clock and data included; outputs stay open. The cells are marked
# don't-touch, so that repair neither resizes nor removes them, and the detailed placement that
# follows legalizes them where they stand.
#
# FDE_SPARE_GROUPS: groups across and up the core ("columns rows").
# FDE_SPARE_CELLS: masters of one group (a master named twice gives two cells).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

lassign $::env(FDE_SPARE_GROUPS) columns rows
set tie_master [$db findMaster $::env(FDE_SPARE_TIE)]
if {$tie_master eq "NULL"} { error "spare cells: no master $::env(FDE_SPARE_TIE)" }
set masters {}
foreach name $::env(FDE_SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spare cells: no master $name" }
  lappend masters $master
}

# Macro outlines with a margin of two rows; a group that would fall on one moves to the nearest
# free point of its row of the grid.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - 2 * $row_height}] [expr {[$box yMin] - 2 * $row_height}] \
    [expr {[$box xMax] + 2 * $row_height}] [expr {[$box yMax] + 2 * $row_height}]]
}
proc spare_blocked {x y keep_out} {
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set step_x [expr {$width / $columns}]
set groups 0
set cells 0
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {[$core yMin] + round(($row + 0.5) * $height / $rows)}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $step_x)}]
    # Search along the row for a point off the macros, within half a step either way.
    set found 0
    for {set shift 0} {$shift <= $step_x / 2} {incr shift [expr {max(1, $step_x / 20)}]} {
      foreach candidate [list [expr {$x + $shift}] [expr {$x - $shift}]] {
        if {![spare_blocked $candidate $y $keep_out]} { set x $candidate; set found 1; break }
      }
      if {$found} break
    }
    if {!$found} continue
    set tie [odb::dbInst_create $block $tie_master "spare_tie_$groups"]
    set net [odb::dbNet_create $block "spare_tie_net_$groups"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set index 0
    foreach master $masters {
      set inst [odb::dbInst_create $block $master "spare_${groups}_$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
      $inst setLocation [expr {$x + ($index % 4) * 2 * $row_height}] [expr {$y + ($index / 4) * $row_height}]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr index
      incr cells
    }
    $net setDoNotTouch 1
    incr groups
  }
}
global_connect
puts "Spare cells: $groups groups, $cells cells and $groups tie cells"
if {$groups < $columns * $rows * 3 / 4} { error "spare cells: only $groups of [expr {$columns * $rows}] groups found room" }
