foreach lef $::env(CELL_LEFS) { read_lef $lef }

# TARGETS
set slvt_max_pct $::env(CELL_SLVT_MAX_PCT)
set hold_max_pct $::env(CELL_HOLD_MAX_PCT)
set utilization_pct $::env(CELL_UTILIZATION_PCT)
set tolerance_pct $::env(CELL_UTILIZATION_TOLERANCE_PCT)
set aspect $::env(CELL_ASPECT)
set margin_um $::env(CELL_CORE_MARGIN)
set frozen_rows $::env(CELL_CORE_ROWS)
set hold_pattern $::env(CELL_HOLD_PATTERN)

proc area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# A buffer or delay cell: one input, one output, no state, no inversion.
proc buffer {master} {
  if {[$master isSequential] || [$master isBlock] || [string match INV* [$master getName]]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# CHECKED LAYOUT
# The netlist needs the main database, so the layout is read into one of its own.
set layout_db [odb::dbDatabase_create]
foreach lef $::env(CELL_LEFS) { odb::read_lef $layout_db $lef }
set chip [odb::read_def [$layout_db getTech] $::env(CELL_DEF)]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
  puts "FAIL $::env(CELL_DEF) could not be read"
  exit 1
}
set block [$chip getBlock]
set dbu [$block getDbUnitsPerMicron]

# LAYOUT CELLS
# Logic cells leave out taps, fill, decaps and macros. The layout's utilization counts all but
# fill and decaps.
set cells 0
set slvt 0
set cell_area 0.0
set hold_buffers 0
set hold_area 0.0
set tree_buffers 0
set tree_area 0.0
set tap_area 0.0
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set size [area $master $dbu]
  set placed_area [expr {$placed_area + $size}]
  if {$type eq "CORE_WELLTAP"} { set tap_area [expr {$tap_area + $size}] }
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $size}] }
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
  incr cells
  set cell_area [expr {$cell_area + $size}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {![buffer $master]} continue
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $size}]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      incr tree_buffers
      set tree_area [expr {$tree_area + $size}]
    }
  }
}
if {!$cells} {
  puts "FAIL no logic cells in $::env(CELL_DEF)"
  exit 1
}

# OUTLINE
# A rectangle is written as two corners, any other outline as a polygon. The core is the box
# of the rows.
set file [open $::env(CELL_DEF)]
while {[gets $file line] >= 0 && ![string match DIEAREA* [string trim $line]]} {}
close $file
set corners [regexp -all {\(} $line]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
# Rows are cut around the macros, so they are counted by height.
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr {round(double([$core dy]) / $site_height)}]

# NETLIST AT SCAN SIZE
# The flow's own scan swap runs on the netlist, so flops count as the scan flops they become.
read_verilog $::env(CELL_NETLIST)
link_design [$block getName]
source $::env(CELL_SCAN_SWAP)
set netlist [ord::get_db_block]
set netlist_dbu [$netlist getDbUnitsPerMicron]
set netlist_cells 0
set netlist_area 0.0
foreach inst [$netlist getInsts] {
  set master [$inst getMaster]
  incr netlist_cells
  if {[$master isBlock]} continue
  set netlist_area [expr {$netlist_area + [area $master $netlist_dbu]}]
}
if {!$netlist_cells} {
  puts "FAIL no cells in $::env(CELL_NETLIST)"
  exit 1
}

# FIGURES
set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set floorplan_pct [expr {100.0 * ($netlist_area + $tap_area + $macro_area) / $core_area}]
set layout_pct [expr {100.0 * $placed_area / $core_area}]
set growth [expr {$cell_area - $netlist_area}]
set ratio [expr {$width / $height}]
puts [format "FIGURE logic_cells %d" $cells]
puts [format "FIGURE slvt_cells %d" $slvt]
puts [format "FIGURE slvt_cells_pct %.2f" $slvt_pct]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE hold_buffers %d" $hold_buffers]
puts [format "FIGURE hold_buffer_area_pct %.2f" $hold_pct]
puts [format "FIGURE netlist_cells %d" $netlist_cells]
puts [format "FIGURE netlist_cell_area_um2 %.1f" $netlist_area]
puts [format "FIGURE tap_area_um2 %.1f" $tap_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE floorplan_utilization_pct %.2f" $floorplan_pct]
puts [format "FIGURE layout_utilization_pct %.2f" $layout_pct]
puts [format "FIGURE growth_pct %.2f" [expr {$layout_pct - $floorplan_pct}]]
puts [format "FIGURE growth_um2 %.1f" $growth]
puts [format "FIGURE growth_hold_buffers_um2 %.1f" $hold_area]
puts [format "FIGURE clock_tree_buffers %d" $tree_buffers]
puts [format "FIGURE growth_clock_tree_um2 %.1f" $tree_area]
puts [format "FIGURE growth_repair_um2 %.1f" [expr {$growth - $hold_area - $tree_area}]]
puts [format "FIGURE die_width_um %.3f" $width]
puts [format "FIGURE die_height_um %.3f" $height]
puts [format "FIGURE core_width_um %.3f" $core_width]
puts [format "FIGURE core_height_um %.3f" $core_height]
puts [format "FIGURE aspect_ratio %.4f" $ratio]

# CHECKS
set misses 0
proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}
if {$slvt_pct > $slvt_max_pct} {
  miss [format "SLVT cells %.2f%%, target at most %s%%" $slvt_pct $slvt_max_pct]
}
if {$hold_pct > $hold_max_pct} {
  miss [format "hold buffers %.2f%% of cell area, target at most %s%%" $hold_pct $hold_max_pct]
}
if {abs($floorplan_pct - $utilization_pct) > $tolerance_pct} {
  miss [format "floorplan utilization %.2f%%, target %s%% within %s points" $floorplan_pct $utilization_pct $tolerance_pct]
}
if {$corners != 2 || abs($ratio - $aspect) > 0.01 * $aspect} {
  miss [format "die %.2f x %.2f um, target a %s:1 rectangle" $width $height $aspect]
}
if {$rows != $frozen_rows} {
  miss [format "core of %d rows (%.2f um high), target the frozen %d rows" $rows $core_height $frozen_rows]
}
set margin [expr {round($margin_um * $dbu)}]
foreach side $margins {
  if {$side != $margin} {
    miss [format "die %.2f x %.2f um around a core of %.2f x %.2f um, target a margin of %s um" \
      $width $height $core_width $core_height $margin_um]
    break
  }
}
if {$misses} {
  puts "Cell report: $misses targets missed"
  exit 1
}
puts "Cell report: pass"
