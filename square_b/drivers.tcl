set block [ord::get_db_block]

# DRIVERS SIZED BEFORE REPAIR
# Design repair buffers the output of many x1 drivers that one size up would have served for a
# fifth of a buffer's area: scan flops, which are on the repair's list of cells it must not use,
# and inverters behind flops. Each driver whose output misses the slew target on the
# placement's wires takes the smallest larger size of its own function and threshold that meets
# it, and the rest go to the repair as they were. Scan flops stop at x3, since x4 has a clock pin
# a third larger.
estimate_parasitics -placement
set slew_target [expr {[sta::max_slew_check_limit] * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]

proc larger_sizes {master_name} {
  set db [ord::get_db]
  if {![regexp {^([A-Z0-9]+)x([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master_name -> function size suffix flavor]} {
    return {}
  }
  set limit [expr {$function eq "SDFH" ? 3 : 8}]
  set sizes {}
  for {set larger [expr {$size + 1}]} {$larger <= $limit} {incr larger} {
    foreach name [list "${function}x${larger}${suffix}${flavor}" "${function}x${larger}f${flavor}"] {
      set master [$db findMaster $name]
      if {$master eq "NULL"} continue
      if {[lsearch -exact $sizes $master] >= 0} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {$function ne "SDFH" && [string match $pattern $name]} { set barred 1 }
      }
      if {!$barred} { lappend sizes $master }
    }
  }
  return $sizes
}

set resized [dict create]
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(SDFHx1|INVx[12])_} $master_name]} continue
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} continue
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[llength $output] != 1 || [get_property $output slew_max] <= $slew_target} continue
  set original [$inst getMaster]
  set chosen ""
  foreach master [larger_sizes $master_name] {
    $inst swapMaster $master
    if {[get_property $output slew_max] <= $slew_target} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    $inst swapMaster $original
    incr kept
  } else {
    dict incr resized "[regsub {_ASAP7_75t_[A-Z]+$} $master_name {}] to [regsub {_ASAP7_75t_[A-Z]+$} [$chosen getName] {}]"
  }
}
dict for {change count} $resized { puts "Drivers sized before repair: $count $change" }
puts "Drivers sized before repair: $kept left to the repair (slew target [format %.1f $slew_target] ps)"
