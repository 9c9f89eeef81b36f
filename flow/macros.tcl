set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {block pattern master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "expected one $master_name at $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# MACROS WEST TO EAST
set row {}
foreach {pattern master_name} {
  u_spec_buf.u_bank0.* fakeram_256x128
  u_spec_buf.u_bank1.* fakeram_256x128
  u_spec_buf.u_bank2.* fakeram_256x128
  u_coef_store.u_bank0.* fakeram7_256x256
  u_coef_store.u_bank1.* fakeram7_256x256
  u_fxform.u_line256.* fakeregfile_128x64
  u_fxform.u_line128.* fakeregfile_64x64
  u_fxform.u_line64.* fakeregfile_64x64
  u_ixform.u_line256.* fakeregfile_128x64
  u_ixform.u_line128.* fakeregfile_64x64
  u_ixform.u_line64.* fakeregfile_64x64
  u_dec_store.u_bank0.* fakeram7_256x32
  u_dec_store.u_bank1.* fakeram7_256x32
} {
  lappend row [find_macro $block $pattern $master_name]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != [llength $row]} {
  utl::error FLW 911 "the netlist has $macro_count macros, the floorplan places [llength $row]"
}

# ORIENTATION
# Macro pins are on one vertical edge, so neighbours face each other across a channel (MY west
# of R0) that carries their buses south, and back-to-back neighbours stand a small gap apart.
# Counted from the east edge, R0 and MY alternate, so the westmost macro (R0) faces the
# register area.
set orientations {}
set index 0
foreach name [lreverse $row] {
  lappend orientations [expr {$index % 2 == 0 ? "R0" : "MY"}]
  incr index
}
set orientations [lreverse $orientations]

# CHANNELS
# The width left over by the macros and the gaps is split evenly: six channels between facing
# macros and the register area at the west end.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set gap $::env(FDE_MACRO_GAP)
set macro_width 0.0
foreach name $row {
  set macro_width [expr {$macro_width + double([[[$block findInst $name] getMaster] getWidth]) / $dbu}]
}
set spaces [expr {([llength $row] + 1) / 2}]
set gaps [expr {[llength $row] / 2}]
set channel [expr {($core_right - $core_left - $macro_width - $gaps * $gap) / $spaces}]
set channel [expr {floor($channel / 0.054) * 0.054}]
if {$channel < $::env(FDE_CHANNEL_MIN)} {
  utl::error FLW 912 [format "channels of %.2f um are under %.2f um: the core is too narrow for the macros" $channel $::env(FDE_CHANNEL_MIN)]
}
puts [format "Macro row: channels of %.2f um, gaps of %.2f um" $channel $gap]

# PLACEMENT
# Every macro hangs from the north edge of the core, the last one flush with the east edge.
set x $core_right
foreach name [lreverse $row] orientation [lreverse $orientations] {
  set inst [$block findInst $name]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {$x - $width}]
  set y [expr {$core_top - $height}]
  # place_macro puts the pins on the routing tracks, which can lift the macro past the core's
  # edge: then it goes down one track at a time.
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  while {[[$inst getBBox] yMax] > [$core yMax]} {
    set y [expr {$y - 0.012}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
  # a channel lies on the pin side, a gap on the back
  set x [expr {$x - ($orientation eq "R0" ? $channel : $gap)}]
}

# PIN ACCESS
# Where an M5 track runs through a macro's pin column, the router drops vias onto the pins, and
# their M4 enclosures reach the supply bars 48 nm inside the edge of fakeregfile_128x64. Each
# macro moves west by under one track pitch, until the track nearest its pins lies outside them.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
foreach name $row {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} break
  }
  set pin_left [[$iterm getBBox] xMin]
  set offset [expr {($pin_left - $track_origin) % $track_step}]
  set shift [expr {($offset - $track_step / 4) % $track_step}]
  if {$shift == 0} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $shift}] $y
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# The gap behind each MY macro takes no cells. The channel west of each R0 macro gets a soft
# blockage, so that global placement leaves it to the buses while repair and hold buffers may
# still go there. The westmost channel is the register area and stays open.
set westmost [lindex $row 0]
foreach name $row orientation $orientations {
  set box [[$block findInst $name] getBBox]
  if {$orientation eq "MY"} {
    odb::dbBlockage_create $block [expr {[$box xMin] - round($gap * $dbu)}] [$box yMin] [$box xMin] [$box yMax]
  } elseif {$name ne $westmost} {
    set soft [odb::dbBlockage_create $block [expr {[$box xMin] - round($channel * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
    $soft setSoft
  }
}
