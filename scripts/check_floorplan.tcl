# REPORTING
set faults 0
proc fault {text} {
  global faults
  puts "FAIL $text"
  incr faults
}
proc pass {text} {
  puts "ok   $text"
}
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# SETTINGS
set utilization $::env(FDE_UTILIZATION)
set chains $::env(FDE_SCAN_CHAINS)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set channel $::env(FDE_CHANNEL_MIN)
set top_layer M7
set track 0.048
# The released row of macros on the north edge with pins on the south edge, or the square
# derivative's two rows with pins on the west edge.
set kind $::env(FLOORPLAN_KIND)
if {$kind ni {row square}} {
  puts "FAIL unknown floorplan kind $kind"
  exit 1
}
# The least channel at the coefficient pair, the released one (specification, square derivative)
set coefficient_channel 13.23

if {[catch {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  read_def $::env(FLOORPLAN_DEF)
} message]} {
  puts "FAIL the design could not be read: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

proc check_all {} {
  global block tech die core utilization chains halo_x halo_y channel top_layer track kind

  # ROUTING LAYERS
  if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    fault "the flow routes signals up to $::env(MAX_ROUTING_LAYER), not $top_layer"
  } else {
    pass "signal routing ends at $top_layer"
  }
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]

  # OUTLINE
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set aspect [expr {$kind eq "square" ? 1 : 2}]
  if {abs($width - $aspect * $height) > 0.01 * $aspect * $height} {
    fault [format "the die is %.2f x %.2f um, not $aspect:1" $width $height]
  } else {
    pass [format "die %.2f x %.2f um, $aspect:1" $width $height]
  }

  # UTILIZATION
  set cell_area 0.0
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  # The target is the floorplan's figure, which the cell report judges from the netlist; the
  # placed figure includes placement repair and is printed only.
  set used [expr {$cell_area / $core_area}]
  puts [format "info utilization %.1f%% after placement (cells, taps and macros over the core); the floorplan figure of %.0f%% is the cell report's" \
    [expr {100 * $used}] [expr {100 * $utilization}]]

  # MACROS
  set expected {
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
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set row {}
  foreach {pattern master} $expected {
    set found [lmap inst $macros { expr {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
    if {[llength $found] != 1} {
      fault "[llength $found] macros $master at $pattern"
      return
    }
    lappend row [lindex $found 0]
  }
  if {[llength $macros] != [llength $row]} {
    fault "[llength $macros] macros, [llength $row] expected"
  }
  if {$kind eq "square"} {
    check_square_macros $row
  } else {
    check_row_macros $row
  }
  check_layout $row
}

# One row on the north edge, west to east in data-flow order, in facing pairs.
proc check_row_macros {row} {
  global block core channel track
  set by_x [lmap inst [lsort -integer -index 1 [lmap inst $row { list $inst [[$inst getBBox] xMin] }]] { lindex $inst 0 }]
  if {$by_x ne $row} {
    fault "macros are not in data-flow order west to east: [lmap inst $by_x { $inst getName }]"
  } else {
    pass "13 macros west to east: spectrum buffers, coefficient stores, forward and inverse transform lines, decision stores"
  }
  set north 0
  foreach inst $row {
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax] || [microns [expr {[$core yMax] - [$box yMax]}]] >= $track} {
      fault "[$inst getName] is not flush with the north edge of the core"
      incr north
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]} {
      fault "[$inst getName] lies outside the core"
    }
    if {![$inst isFixed]} {
      fault "[$inst getName] is not fixed"
    }
  }
  if {!$north} { pass "every macro is flush with the north edge of the core" }

  # FACING PAIRS
  # West to east: R0, then pairs of MY and R0, each pair facing across a channel.
  set orientations [lmap inst $row { $inst getOrient }]
  set wanted [list R0]
  for {set index 1} {$index < [llength $row]} {incr index 2} { lappend wanted MY R0 }
  if {$orientations ne $wanted} {
    fault "macro orientations $orientations, expected $wanted"
  } else {
    set narrow 0
    for {set index 1} {$index < [llength $row]} {incr index 2} {
      set west [lindex $row $index]
      set east [lindex $row [expr {$index + 1}]]
      set space [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      if {$space < $channel - 0.001} {
        fault [format "channel between [$west getName] and [$east getName] is %.2f um, under %.2f" $space $channel]
        incr narrow
      }
    }
    # The macros step west by less than one track so that no track runs through their pin columns.
    set east_gap [microns [expr {[$core xMax] - [[[lindex $row end] getBBox] xMax]}]]
    if {$east_gap < 0 || $east_gap >= $track} {
      fault "the eastmost macro is not flush with the east edge of the core"
      incr narrow
    }
    if {!$narrow} { pass "macros face in pairs (MY west of R0) across channels of $channel um or more" }
  }

}

# Two rows: the port-side macros hung from the north edge, the delay lines standing on the south
# edge. In each row every macro's pin edge faces a macro that faces it across a channel, or open
# space at least a channel wide, and two backs stand together.
proc check_square_macros {row} {
  global block core channel coefficient_channel
  set north [concat [lrange $row 0 4] [lrange $row 11 12]]
  set south [lrange $row 5 10]
  set faults_before $::faults
  foreach side {north south} members [list $north $south] {
    set by_x [lmap inst [lsort -integer -index 1 [lmap inst $members { list $inst [[$inst getBBox] xMin] }]] { lindex $inst 0 }]
    if {$by_x ne $members} {
      fault "the $side row is not in the released order west to east: [lmap inst $by_x { $inst getName }]"
      continue
    }
    foreach inst $members {
      set box [$inst getBBox]
      set flush [expr {$side eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
      if {$flush < 0 || [microns $flush] >= 0.048} {
        fault "[$inst getName] is not flush with the $side edge of the core"
      }
      if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fault "[$inst getName] lies outside the core"
      }
      if {![$inst isFixed]} {
        fault "[$inst getName] is not fixed"
      }
    }
    # space on each macro's pin side (R0 west, MY east)
    set count [llength $members]
    for {set index 0} {$index < $count} {incr index} {
      set inst [lindex $members $index]
      set orientation [$inst getOrient]
      if {$orientation ni {R0 MY MX R180}} {
        fault "[$inst getName] stands $orientation; its pins must lie on a vertical edge"
        continue
      }
      set box [$inst getBBox]
      if {$orientation in {R0 MX}} {
        set neighbour [expr {$index > 0 ? [lindex $members [expr {$index - 1}]] : ""}]
        set space [microns [expr {[$box xMin] - ($neighbour eq "" ? [$core xMin] : [[$neighbour getBBox] xMax])}]]
        set facing [expr {$neighbour eq "" || [$neighbour getOrient] in {MY R180}}]
      } else {
        set neighbour [expr {$index < $count - 1 ? [lindex $members [expr {$index + 1}]] : ""}]
        set space [microns [expr {($neighbour eq "" ? [$core xMax] : [[$neighbour getBBox] xMin]) - [$box xMax]}]]
        set facing [expr {$neighbour eq "" || [$neighbour getOrient] in {R0 MX}}]
      }
      if {!$facing} {
        fault "the pins of [$inst getName] face the back of [$neighbour getName]"
      } elseif {$space < $channel - 0.001} {
        fault [format "the pins of [$inst getName] face %.2f um of space, under %.2f" $space $channel]
      }
    }
  }
  set coefficient_west [lindex $row 3]
  set coefficient_east [lindex $row 4]
  set space [microns [expr {[[$coefficient_east getBBox] xMin] - [[$coefficient_west getBBox] xMax]}]]
  if {[$coefficient_west getOrient] ni {MY R180} || [$coefficient_east getOrient] ni {R0 MX} || $space < $coefficient_channel - 0.001} {
    fault [format "the coefficient stores do not face each other across %.2f um or more (%.2f um)" $coefficient_channel $space]
  }
  if {$::faults == $faults_before} {
    pass [format "two rows: 7 port-side macros on the north edge, 6 delay lines on the south edge, every pin edge facing a channel or open space of %.2f um or more, the coefficient pair across %.2f um" $channel $space]
  }
}

proc check_layout {row} {
  global block tech die core utilization chains halo_x halo_y channel top_layer track kind
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]

  # KEEP-OUTS
  # Cells are not legalized at this stage, so the keep-out is judged on the rows: none may
  # reach into a macro's halo, and legalization keeps every cell out of it.
  set dbu [$block getDbUnitsPerMicron]
  set inside 0
  foreach macro $row {
    set box [$macro getBBox]
    set low_x [expr {[$box xMin] - round($halo_x * $dbu)}]
    set high_x [expr {[$box xMax] + round($halo_x * $dbu)}]
    set low_y [expr {[$box yMin] - round($halo_y * $dbu)}]
    set high_y [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach site_row [$block getRows] {
      set row_box [$site_row getBBox]
      if {[$row_box xMin] < $high_x && [$row_box xMax] > $low_x && [$row_box yMin] < $high_y && [$row_box yMax] > $low_y} {
        fault "row [$site_row getName] reaches into the keep-out of [$macro getName]"
        incr inside
      }
    }
  }
  if {!$inside} {
    pass "no row within $halo_x x $halo_y um of a macro"
  }

  # PINS
  # The released pins run west to east on the south edge in the spine's order; the square's
  # run north to south on the west edge, in the order of the buses' destinations.
  if {$kind eq "square"} {
    set order {
      spec_data spec_valid spec_ready coef_data coef_valid coef_ready
      clk rst_n scan_en test_mode scan_in scan_out soft_valid soft_data
      pclk preset_n apb_addr apb_sel apb_enable apb_write apb_wdata apb_strb apb_prot
      apb_rdata apb_ready apb_slverr
    }
    set edge west
    set direction "north to south"
  } else {
    set order {
      pclk preset_n apb_addr apb_sel apb_enable apb_write apb_wdata apb_strb apb_prot
      apb_rdata apb_ready apb_slverr spec_valid spec_ready spec_data coef_valid coef_ready coef_data
      clk rst_n scan_en test_mode scan_in scan_out soft_valid soft_data
    }
    set edge south
    set direction "west to east"
  }
  set pins {}
  set signals {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend signals $bterm }
  }
  foreach port $order {
    set bits {}
    foreach bterm $signals {
      set name [$bterm getName]
      if {$name eq $port} {
        lappend bits [list -1 $bterm]
      } elseif {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit] && $base eq $port} {
        lappend bits [list $bit $bterm]
      }
    }
    if {![llength $bits]} { fault "port $port is missing" }
    foreach bit [lsort -integer -index 0 $bits] { lappend pins [lindex $bit 1] }
  }
  if {[llength $pins] != [llength $signals]} {
    fault "[llength $signals] signal ports, [llength $pins] in the required order"
  }
  set misplaced 0
  set last ""
  foreach bterm $pins {
    set boxes [lmap pin [$bterm getBPins] { $pin getBBox }]
    if {![llength $boxes]} {
      fault "pin [$bterm getName] is not placed"
      incr misplaced
      continue
    }
    set box [lindex $boxes 0]
    if {$edge eq "south" ? [$box yMin] != [$die yMin] : [$box xMin] != [$die xMin]} {
      fault "pin [$bterm getName] is not on the $edge edge"
      incr misplaced
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
    if {$layer > $top_level} {
      fault "pin [$bterm getName] is above $top_layer"
      incr misplaced
    }
    # position along the edge, rising in the required direction
    if {$edge eq "south"} {
      set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set position [expr {-([$box yMin] + [$box yMax]) / 2}]
    }
    if {$last ne "" && $position <= $last} {
      fault "pin [$bterm getName] is not $direction of the pin before it"
      incr misplaced
    }
    set last $position
  }
  if {!$misplaced} { pass "[llength $pins] pins on the $edge edge, in port order, bits ascending $direction" }

  # SCAN CHAINS
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
  }
  set plain [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock] ? [$inst getName] : [continue]}
  }]
  # Spare flops (a stepping's spare cells) stay out of scan: a flop counts as spare only where
  # every input pin of it is on a net that a tie cell drives.
  set spares {}
  set plain [lmap name $plain {
    set tied 1
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { set tied 0 }
    }
    if {$tied} { lappend spares $name; continue }
    set name
  }]
  if {[llength $spares]} { puts "info [llength $spares] spare flops with every input tied, out of scan" }
  if {[llength $plain] != 4} {
    fault "[llength $plain] flops without scan, expected the 4 reset synchronizer stages: [lrange $plain 0 9]"
  } else {
    pass "only the 4 reset synchronizer stages are left out of scan"
  }
  set pclk_flops [clock_sinks $block pclk]
  set counts {}
  set broken 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
      fault "chain $chain has no scan_in or scan_out port"
      incr broken
      continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    set domain {}
    while 1 {
      lassign [scan_loads $net] inputs ports
      if {$output in $ports} break
      if {[llength $inputs] != 1} {
        fault "chain $chain breaks after $length flops: [llength $inputs] scan inputs on [$net getName]"
        incr broken
        break
      }
      set flop [lindex $inputs 0]
      if {![dict exists $scan_flops [$flop getName]]} {
        fault "chain $chain reaches [$flop getName], which is no scan flop"
        incr broken
        break
      }
      if {[dict get $scan_flops [$flop getName]]} {
        fault "chain $chain passes [$flop getName] a second time"
        incr broken
        break
      }
      dict set scan_flops [$flop getName] 1
      dict set domain [expr {$flop in $pclk_flops ? "pclk" : "clk"}] 1
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        fault "chain $chain ends at [$flop getName], whose QN is open"
        incr broken
        break
      }
    }
    lappend counts $length
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
      fault "chain $chain ends on the synchronizer stage [$last getName]"
      incr broken
    }
    set expected_domain [expr {$chain == $chains - 1 ? "pclk" : "clk"}]
    if {[dict keys $domain] ne [list $expected_domain]} {
      fault "chain $chain holds flops of [dict keys $domain], expected $expected_domain alone"
      incr broken
    }
  }
  set left [llength [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]]
  if {$left} {
    fault "$left scan flops are in no chain"
    incr broken
  }
  set clk_counts [lrange $counts 0 end-1]
  if {[llength $clk_counts] && [tcl::mathfunc::max {*}$clk_counts] - [tcl::mathfunc::min {*}$clk_counts] > 1} {
    fault "clk chains are not balanced: $clk_counts"
    incr broken
  }
  if {[lindex $counts end] != [llength $pclk_flops]} {
    fault "chain [expr {$chains - 1}] holds [lindex $counts end] flops, pclk has [llength $pclk_flops]"
    incr broken
  }
  if {!$broken} { pass "$chains chains: clk [lrange $counts 0 end-1], pclk [lindex $counts end]" }
}

# Scan flops reached from a clock port through buffers, inverters and clock gates.
proc clock_sinks {block port} {
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
        continue
      }
      if {![string match ICG* [$master getName]] && ([$master isBlock] || [$master isSequential])} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $flops
}

# A buffer or inverter: one input, one output, no state.
proc single_stage {master} {
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# Scan inputs and ports fed by a net, through buffers and inverters that repair put on it.
proc scan_loads {net} {
  set inputs {}
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend inputs $inst
    } elseif {[single_stage [$inst getMaster]]} {
      lassign [scan_loads [[$inst getFirstOutput] getNet]] more_inputs more_ports
      lappend inputs {*}$more_inputs
      lappend ports {*}$more_ports
    }
  }
  return [list $inputs $ports]
}

if {[catch check_all message]} {
  puts "FAIL the check could not run: $message"
  exit 1
}
if {$faults} {
  puts "Floorplan check: $faults faults"
  exit 1
}
puts "Floorplan check: pass"
