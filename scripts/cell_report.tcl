foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(CELL_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TARGETS
set slvt_max_pct $::env(CELL_SLVT_MAX_PCT)
set hold_max_pct $::env(CELL_HOLD_MAX_PCT)
set utilization_pct $::env(CELL_UTILIZATION_PCT)
set utilization_band_pct $::env(CELL_UTILIZATION_BAND_PCT)
set aspect $::env(CELL_ASPECT)
set hold_pattern $::env(CELL_HOLD_PATTERN)

proc area {master} {
  global dbu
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

# CELLS
# Logic cells leave out taps, fill, decaps and macros. Utilization counts all but fill and decaps.
set cells 0
set slvt 0
set cell_area 0.0
set hold_buffers 0
set hold_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set placed_area [expr {$placed_area + [area $master]}]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[regexp $hold_pattern [$inst getName]] && [buffer $master]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + [area $master]}]
  }
}
if {!$cells} {
  puts "FAIL no logic cells in $::env(CELL_DEF)"
  exit 1
}

# OUTLINE
# A rectangle is written as two corners, any other outline as a polygon.
set file [open $::env(CELL_DEF)]
while {[gets $file line] >= 0 && ![string match DIEAREA* [string trim $line]]} {}
close $file
set corners [regexp -all {\(} $line]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# FIGURES
set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set used_pct [expr {100.0 * $placed_area / $core_area}]
set ratio [expr {$width / $height}]
puts [format "FIGURE logic_cells %d" $cells]
puts [format "FIGURE slvt_cells %d" $slvt]
puts [format "FIGURE slvt_cells_pct %.2f" $slvt_pct]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE hold_buffers %d" $hold_buffers]
puts [format "FIGURE hold_buffer_area_pct %.2f" $hold_pct]
puts [format "FIGURE utilization_pct %.2f" $used_pct]
puts [format "FIGURE die_width_um %.3f" $width]
puts [format "FIGURE die_height_um %.3f" $height]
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
if {abs($used_pct - $utilization_pct) > $utilization_band_pct} {
  miss [format "utilization %.2f%%, target %s%% within %s points" $used_pct $utilization_pct $utilization_band_pct]
}
if {$corners != 2 || abs($ratio - $aspect) > 0.01 * $aspect} {
  miss [format "die %.2f x %.2f um, target a %s:1 rectangle" $width $height $aspect]
}
if {$misses} {
  puts "Cell report: $misses targets missed"
  exit 1
}
puts "Cell report: pass"
