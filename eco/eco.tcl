# SESSION
define_corners SS FF
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner FF $lib }
read_db $::env(ECO_BASE_DB)
source $::env(ECO_SET_RC)
set_dont_use $::env(ECO_DONT_USE)
source [file join [file dirname [info script]] classes.tcl]

set block [ord::get_db_block]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set near $::env(ECO_NEAR)

source [file join [file dirname [info script]] modes.tcl]

proc report_round {stage} {
  foreach {mode corner scene} $::scenes {
    set_mode $mode
    eco_classes "$stage $mode $corner" $scene $::near
  }
  set_mode func
}

# Data nets over the slew limit, and hold ends under zero, in any scene.
proc misses {} {
  set count 0
  foreach {mode corner scene} $::scenes {
    set_mode $mode
    sta::redirect_string_begin
    report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -scenes $scene
    set text [sta::redirect_string_end]
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $text] {
      if {![sta::is_clock [sta::get_port_pin_error pin $name]]} { incr count }
    }
    incr count [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -scene $scene]]
  }
  set_mode func
  expr {$count + ([worst max] < 0)}
}

report_round base

# FROZEN OBJECTS
# The clock tree, its sinks and the macros stay as they are: every clock net, every cell that
# drives one, every register and every macro is dont_touch for the repairs.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1 }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { $inst setDoNotTouch 1 }
}

# RECORDS
# Cells by master and place, nets by pins and wires. Fill is left out, since it is placed anew.
proc cell_record {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$master getWidth]]
  }
  return $cells
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc net_record {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

proc wire_record {} {
  set wires [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set wires [$net getName] [list [$wire getLength] [$wire length] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $wires
}

proc step_counts {label before} {
  set added 0
  set resized 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "ECO step $label: $added cells added, $resized resized"
}

set base_cells [cell_record]
set base_wires [wire_record]

# SLOWER CELLS
# The same function a threshold higher (SLVT to LVT to RVT), else one size smaller.
proc slower_masters {name} {
  set found {}
  if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> stem flavor]} {
    lappend found ${stem}_ASAP7_75t_[dict get {SL L L R} $flavor]
  }
  if {[regexp {^(.*x)([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> stem size tail flavor] && $size > 1} {
    lappend found $stem[expr {$size - 1}]${tail}_ASAP7_75t_$flavor
  }
  lmap cell $found { if {![llength [get_lib_cells -quiet */$cell]]} continue; set cell }
}

# Setup slack at a pin, the least over both modes; mode is the one to return to.
proc setup_at {pin mode} {
  set slack 1e9
  foreach other {func shift} {
    set_mode $other
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $slack} { set slack $value }
  }
  set_mode $mode
  return $slack
}

# HOLD ON SETUP-CRITICAL ENDS
# An end that misses hold while its setup slack is short gets slower cells on its short path
# before any delay cell: each cell there whose own setup slack can pay for it moves up one
# threshold or down one size, and is kept only if hold gains and setup stays met everywhere.
proc hold_by_cells {pass critical} {
  set changed 0
  foreach {mode corner scene} $::scenes {
    set_mode $mode
    set pins [lmap end [eco_hold_ends "pass $pass $mode $corner" $scene $::hold_margin] { get_full_name [$end pin] }]
    foreach name $pins {
      set pin [sta::get_port_pin_error pin $name]
      set end [lindex [find_timing_paths -path_delay min -to $pin -scene $scene] 0]
      if {$end eq "" || [$end slack] >= $::hold_margin * 1e-12} continue
      set points [lmap point [lreverse [[$end path] pins]] { get_full_name $point }]
      if {[setup_at $pin $mode] > $critical} continue
      foreach point $points {
        set point [sta::get_port_pin_error pin $point]
        if {[sta::pin_direction $point] ne "output" || [$point is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$point instance]]
        if {[$inst isDoNotTouch]} continue
        set before [[$inst getMaster] getName]
        foreach candidate [slower_masters $before] {
          set hold [get_property $pin slack_min]
          replace_cell [$inst getName] $candidate
          set through [expr {min([worst max], [setup_at $point $mode])}]
          if {[get_property $pin slack_min] > $hold && $through >= $::setup_margin} {
            incr changed
            puts "Hold at [get_full_name $pin]: $before to $candidate on [$inst getName]"
            break
          }
          replace_cell [$inst getName] $before
        }
        if {[get_property $pin slack_min] >= $::hold_margin} break
      }
    }
  }
  set_mode func
  return $changed
}

# ROUTING
# The router can stop on a pin of a net that was not touched (DRT-1231); that net loses its
# wire too and the route runs once more.
proc route {} {
  if {[catch {detailed_route -output_drc $::reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:'"]+} $message] {
      set net [$::block findNet $word]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend nets $net }
    }
    if {![string match *DRT-1231* $message] || ![llength $nets]} { error $message }
    foreach net $nets {
      puts "Route again from scratch: [$net getName]"
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $::reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  }
}

# ONE PASS
proc eco_pass {pass} {
  set start_cells [cell_record]
  set start_nets [net_record]

  remove_fillers
  global_route -start_incremental

  # Data slew first: a slow edge also shortens the hold of what it drives once mended.
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  step_counts "$pass slew" $start_cells
  report_round "pass $pass slew"

  set before_hold [cell_record]
  puts "Hold by cells: [hold_by_cells $pass $::env(ECO_SETUP_CRITICAL)] changed"
  repair_timing -hold -hold_margin $::hold_margin -hold_missed_only -skip_cell_moves -verbose
  step_counts "$pass hold" $before_hold

  if {[worst max] < $::setup_margin} {
    set before_setup [cell_record]
    repair_timing -setup -setup_margin $::setup_margin -skip_cell_moves -skip_pin_swap -skip_gate_cloning -verbose
    step_counts "$pass setup" $before_setup
  }
  report_round "pass $pass hold"

  # Cells that kept their master and place are locked, so only new cells and cells of a new
  # width move.
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [$inst getPlacementStatus] ni {PLACED FIRM}} continue
    if {[[$inst getMaster] getWidth] != [lindex [dict get $start_cells $name] 4]} continue
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires and are routed again.
  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[dict exists $start_cells $name]} {
      lassign [dict get $start_cells $name] master x y orient width
      if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]] eq [list $x $y $orient $width]} continue
    }
    foreach iterm [$inst getITerms] { lappend touched [$iterm getNet] }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} { lappend touched $net }
  }
  set names {}
  foreach net [lsort -unique $touched] {
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend names [$net getName]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "Pass $pass: [llength $names] nets to route"

  global_route -end_incremental
  route
  for {set round 1} {[check_antennas] && $round <= 3} {incr round} {
    repair_antennas
    route
  }
  check_antennas -report_file $::reports/eco_antennas.log

  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement

  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
  report_round "pass $pass routed"
  return $names
}

# PASSES
# A second pass takes what the routed wires of the first left over.
set routed {}
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  lappend routed {*}[eco_pass $pass]
  if {![misses]} break
}

# FIGURES
# Against the base: cells added, resized and moved, and nets whose wires the router changed
# although the ECO did not touch them.
set added 0
set resized 0
set moved 0
set removed 0
set now [cell_record]
dict for {name entry} $now {
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  if {[lindex $entry 0] ne $master} { incr resized }
  if {[lrange $entry 1 3] ne [list $x $y $orient]} { incr moved }
}
dict for {name entry} $base_cells {
  if {![dict exists $now $name]} { incr removed }
}
set routed [lsort -unique $routed]
set neighbours 0
set wires [wire_record]
dict for {name shape} $base_wires {
  if {[lsearch -sorted $routed $name] >= 0} continue
  if {![dict exists $wires $name] || [dict get $wires $name] ne $shape} { incr neighbours }
}
puts [format "ECO figures: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]
puts "ECO cells: $added added, $resized resized, $moved moved, $removed removed"
puts "ECO nets: [llength $routed] routed again, $neighbours others with changed wires"

# RESULTS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $physical $results/6_final.v
