set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro pins lie on the west edge in R0 and MX, on the east edge in MY and R180.
proc pins_east {orientation} {
  expr {$orientation in {MY R180}}
}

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

# TWO ROWS
# The north row holds the spectrum buffers, coefficient stores and decision stores, the south
# row the six delay lines of the two transforms, each row west to east in the released order.
set rows {
  north {
    u_spec_buf.u_bank0.* fakeram_256x128
    u_spec_buf.u_bank1.* fakeram_256x128
    u_spec_buf.u_bank2.* fakeram_256x128
    u_coef_store.u_bank0.* fakeram7_256x256
    u_coef_store.u_bank1.* fakeram7_256x256
    u_dec_store.u_bank0.* fakeram7_256x32
    u_dec_store.u_bank1.* fakeram7_256x32
  }
  south {
    u_fxform.u_line256.* fakeregfile_128x64
    u_fxform.u_line128.* fakeregfile_64x64
    u_fxform.u_line64.* fakeregfile_64x64
    u_ixform.u_line256.* fakeregfile_128x64
    u_ixform.u_line128.* fakeregfile_64x64
    u_ixform.u_line64.* fakeregfile_64x64
  }
}
set placed 0
dict for {side members} $rows {
  set names {}
  foreach {pattern master_name} $members {
    lappend names [find_macro $block $pattern $master_name]
  }
  dict set row_names $side $names
  incr placed [llength $names]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != $placed} {
  utl::error FLW 911 "the netlist has $macro_count macros, the floorplan places $placed"
}

# ORIENTATION
# Macro pins are on one vertical edge, so neighbours face each other across a channel (pins
# east west of pins west) that carries their buses into the logic between the rows, and
# back-to-back neighbours stand a small gap apart. The north row's westmost macro and the south
# row's end macros face open logic: the west space beside the pins, or a strip at the east edge.
# The clock pin is at the top of each macro in R0, so the north row stands flipped (MX and
# R180) with its clock pins next to the logic, and the south row upright.
dict set orientations north $::env(FDE_NORTH_ORIENTATIONS)
dict set orientations south $::env(FDE_SOUTH_ORIENTATIONS)
dict for {side names} $row_names {
  if {[llength [dict get $orientations $side]] != [llength $names]} {
    utl::error FLW 914 "the $side row has [llength $names] macros and [llength [dict get $orientations $side]] orientations"
  }
}

# CHANNEL WIDTHS
# Listed east to west: the space east of an eastmost macro with pins east, then each pair's
# channel. The north row's are sized to each pair's buses, and the space west of each row takes
# the rest.
set gap $::env(FDE_MACRO_GAP)
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
dict set channels north $::env(FDE_NORTH_CHANNELS)
dict set channels south $::env(FDE_SOUTH_CHANNELS)
foreach side {north south} {
  foreach channel [dict get $channels $side] {
    if {$channel < $::env(FDE_CHANNEL_MIN)} {
      utl::error FLW 912 [format "a channel of %.2f um in the $side row is under %.2f um" $channel $::env(FDE_CHANNEL_MIN)]
    }
  }
}

# PLACEMENT
# East to west along each row. North macros hang from the core's north edge, south macros stand
# on its south edge.
set orientation_of {}
foreach side {north south} {
  set widths [dict get $channels $side]
  set x $core_right
  set next_orientation ""
  foreach name [lreverse [dict get $row_names $side]] orientation [lreverse [dict get $orientations $side]] {
    if {$next_orientation ne "" && ![pins_east $next_orientation] && ![pins_east $orientation]} {
      utl::error FLW 915 "the macro east of $name faces its back"
    }
    if {$next_orientation ne "" && [pins_east $next_orientation] && [pins_east $orientation]} {
      utl::error FLW 915 "$name faces the back of the macro east of it"
    }
    # a channel lies on the pin side of a macro with pins east, a gap between two backs
    if {[pins_east $orientation]} {
      set x [expr {$x - [lindex $widths 0]}]
      set widths [lrange $widths 1 end]
    } elseif {$next_orientation ne "" && [pins_east $next_orientation]} {
      set x [expr {$x - $gap}]
    }
    dict set orientation_of $name $orientation
    set inst [$block findInst $name]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x [expr {$x - $width}]
    set y [expr {$side eq "north" ? $core_top - $height : $core_bottom}]
    # place_macro puts the pins on the routing tracks, which can move the macro past the core's
    # edge: then it steps back one track at a time.
    set step [expr {$side eq "north" ? -0.012 : 0.012}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    while {[[$inst getBBox] yMax] > [$core yMax] || [[$inst getBBox] yMin] < [$core yMin]} {
      set y [expr {$y + $step}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    }
    $inst setPlacementStatus FIRM
    set next_orientation $orientation
  }
  if {[llength $widths]} {
    utl::error FLW 916 "the $side row has [llength $widths] channel widths left over"
  }
  set west_space [expr {$x - $core_left}]
  if {$west_space < $::env(FDE_CHANNEL_MIN)} {
    utl::error FLW 913 [format "the $side row leaves %.2f um at its west end" $west_space]
  }
  puts [format "Macro row %s: channels of %s um east to west, gaps of %.2f um, %.2f um free at the west end" \
    $side [join [dict get $channels $side] " "] $gap $west_space]
}

# PIN ACCESS
# Where an M5 track runs through a macro's pin column, the router drops vias onto the pins, and
# their M4 enclosures reach the supply bars 48 nm inside the edge of fakeregfile_128x64. Each
# macro moves west by under one track pitch, until the track nearest its pins lies outside them.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
dict for {name orientation} $orientation_of {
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
# The gap behind each macro with pins east takes no cells. The channel on the pin side of each
# macro that faces another, and the strip east of an eastmost macro with pins east, get a soft
# blockage, so that global placement leaves them to the buses while repair and hold buffers may
# still go there. The space west of each row is open logic.
dict for {side names} $row_names {
  foreach name $names {
    set orientation [dict get $orientation_of $name]
    set box [[$block findInst $name] getBBox]
    set index [lsearch $names $name]
    if {[pins_east $orientation]} {
      if {$index > 0} {
        odb::dbBlockage_create $block [expr {[$box xMin] - round($gap * $dbu)}] [$box yMin] [$box xMin] [$box yMax]
      }
      if {$index == [llength $names] - 1} {
        set soft [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
        $soft setSoft
      }
    } elseif {$index > 0} {
      set west_box [[$block findInst [lindex $names [expr {$index - 1}]]] getBBox]
      set low [expr {min([$box yMin], [$west_box yMin])}]
      set high [expr {max([$box yMax], [$west_box yMax])}]
      set soft [odb::dbBlockage_create $block [$west_box xMax] $low [$box xMin] $high]
      $soft setSoft
      # The wires of a north channel turn into the logic at its mouth, so global placement also
      # leaves a band below it to them.
      if {$side eq "north"} {
        set mouth [odb::dbBlockage_create $block [$west_box xMax] [expr {$low - round($::env(FDE_MOUTH_DEPTH) * $dbu)}] [$box xMin] $low]
        $mouth setSoft
      }
    }
  }
}
