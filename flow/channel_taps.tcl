set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set covered {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap} continue
  lassign [$inst getLocation] x y
  dict lappend covered $y $x
}
# SHORT ROWS
# Rows too short for the stock tap spacing, as in the channels between macros, get one tap at
# their west end. A row of up to twice the tap distance is then covered.
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps_here 0
  if {[dict exists $covered [$box yMin]]} {
    foreach x [dict get $covered [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { incr taps_here }
    }
  }
  if {$taps_here || [$box dx] < [$tap getWidth]} continue
  set inst [odb::dbInst_create $block $tap "TAP_CHANNEL_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus FIRM
  incr added
}
puts "Channel taps: $added"
