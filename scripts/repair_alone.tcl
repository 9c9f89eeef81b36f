# DESIGN REPAIR ALONE ON A PLACEMENT
# The buffers of timing-driven global placement are taken out of a placed database, and design
# repair alone buffers the same placement again under the flow's margins, for a count of the
# buffers that the placement itself calls for.
foreach library $::env(REPAIR_LIBS) { read_liberty $library }
read_db $::env(REPAIR_DB)
read_sdc $::env(REPAIR_SDC)
source $::env(REPAIR_RC)
set_dont_use $::env(REPAIR_DONT_USE)

set block [ord::get_db_block]
set placement_buffers [lmap inst [$block getInsts] {
  expr {[regexp {^rebuffer[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]
puts "Placement buffers taken out: [llength $placement_buffers]"
if {[llength $placement_buffers] == 0} { utl::error FLW 970 "no placement buffers in $::env(REPAIR_DB)" }
remove_buffers {*}$placement_buffers

estimate_parasitics -placement
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
set area 0.0
set count 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
  incr count
}
puts [format "Design repair alone: %d buffers, %.1f um2" $count $area]
