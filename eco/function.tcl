# SESSION
define_corners SS FF
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner FF $lib }
read_db $::env(FUNCTION_START_DB)
source $::env(ECO_SET_RC)
set_dont_use $::env(ECO_DONT_USE)
source [file join [file dirname [info script]] classes.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(FUNCTION_RESULTS)
set reports $::env(FUNCTION_REPORTS)

source [file join [file dirname [info script]] modes.tcl]

proc report_round {stage} {
  foreach {mode corner scene} $::scenes {
    set_mode $mode
    eco_classes "$stage $mode $corner" $scene $::env(ECO_NEAR)
  }
  set_mode func
}

report_round start
set start_setup [worst max]
set start_hold [worst min]

# START RECORD
# Cells by master and place, nets by pins, wire by length. Fill is placed anew and left out.
proc cell_record {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc wire_length {} {
  set total 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr total [[$net getWire] getLength]
  }
  return $total
}

proc net_record {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
  }
  return $nets
}

set start_cells [cell_record]
set start_nets [net_record]
set start_wire [wire_length]

source [file join [file dirname [info script]] logic.tcl]

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# The candidate whose driver lies nearest a point.
proc nearest {nets point} {
  lassign $point x y
  set best ""
  foreach net $nets {
    lassign [[[driver $net] getInst] getLocation] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# The timing ECO left its dont_touch marks in the database. They are taken off for the edits
# and set again before any repair.
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
remove_fillers
global_route -start_incremental

# ERROR ENERGIES
# The RTL change puts the counters' clear term into the energies' synchronous reset. The energy
# registers' next-state logic reads the clk reset at a few pins only, and their function with
# the reset replaced by "reset released and no clear" is the new one. The counters already have
# that term in both polarities, so each such pin moves to the net of its own polarity.
# The database keeps the netlist's escaped brackets in instance names.
set energies {}
foreach inst [$block getInsts] {
  if {[regexp {^error_energy\\\[} [$inst getName]]} { lappend energies $inst }
}
if {[llength $energies] != $::env(FUNCTION_ENERGY_BITS)} {
  error "found [llength $energies] error-energy registers, expected $::env(FUNCTION_ENERGY_BITS)"
}
set energy_d {}
foreach inst $energies { lappend energy_d [$inst findITerm D] }

set reset [output_net [find_inst $::env(FUNCTION_RESET_CELL)]]
set clear_register [find_inst $::env(FUNCTION_CLEAR_REGISTER)]
set clear [output_net $clear_register]
set clear_inverted [expr {[[[driver $clear] getMTerm] getName] eq "QN"}]

# Next-state cone of the energies, back to registers and ports.
set cone [dict create]
set queue [lmap iterm $energy_d { $iterm getNet }]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set out [driver $net]
  if {$out eq "" || ![combinational [$out getInst]]} continue
  set inst [$out getInst]
  if {[dict exists $cone [$inst getName]]} continue
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
  }
}

# Pins of the cone on a net that is the reset alone, through buffers and inverters, with the
# reset's polarity there (1: high while the reset is released).
set entries {}
foreach inst [dict values $cone] {
  if {[llength [truth_table [output_net $inst] [list $reset]]] == 2} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set table [truth_table [$iterm getNet] [list $reset]]
    if {$table eq {0 1}} { lappend entries [list $iterm 1] }
    if {$table eq {1 0}} { lappend entries [list $iterm 0] }
  }
}
if {![llength $entries]} { error "the energies' next-state logic reads no reset" }

# Every cell after such a pin must feed the energies alone, or other logic would change too.
set ends [lmap iterm $energy_d { string cat [[$iterm getInst] getName] /D }]
set queue [lmap entry $entries { [lindex $entry 0] getInst }]
set checked [dict create]
while {[llength $queue]} {
  set queue [lassign $queue inst]
  if {[dict exists $checked [$inst getName]]} continue
  dict set checked [$inst getName] 1
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $cone [$load getName]]} {
      lappend queue $load
    } elseif {[string cat [$load getName] / [[$iterm getMTerm] getName]] ni $ends} {
      error "[$inst getName] also drives [$load getName], outside the energies' logic"
    }
  }
}

# The clear term: nets after the clear register that depend on it and on the reset alone.
# Rows of the table: reset, then the clear register's output pin.
set keep_table [expr {$clear_inverted ? {0 0 0 1} : {0 0 1 0}}]
set keep_nets {}
set clear_nets {}
set queue [list [list $clear 0]]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net depth
  if {[dict exists $seen [$net getName]] || $depth > 4} continue
  dict set seen [$net getName] 1
  set table [truth_table $net [list $reset $clear]]
  set inverse [lmap bit $keep_table { expr {!$bit} }]
  if {$table eq $keep_table} { lappend keep_nets $net }
  if {$table eq $inverse} { lappend clear_nets $net }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![combinational [$iterm getInst]]} continue
    lappend queue [list [output_net [$iterm getInst]] [expr {$depth + 1}]]
  }
}
if {![llength $keep_nets] || ![llength $clear_nets]} {
  error "no clear term in both polarities after [$clear_register getName]"
}

set point [centre [lmap entry $entries { lindex $entry 0 }]]
set keep_net [nearest $keep_nets $point]
set clear_net [nearest $clear_nets $point]
puts "FUNCTION clear term: [$keep_net getName] (released and no clear), [$clear_net getName] (reset or clear)"

set rewired 0
foreach entry $entries {
  lassign $entry iterm polarity
  set target [expr {$polarity ? $keep_net : $clear_net}]
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $target
  incr rewired
  puts "FUNCTION energy pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $old to [$target getName]"
}

# ID
# The read data register of each ID bit that changes gets a new next state at word 0. A bit
# that clears is forced low there, and a bit that sets takes the next state of a bit that reads
# 1 in the old ID, which at word 0 is "read access, no reset".
set id_old [expr {$::env(FUNCTION_ID_OLD)}]
set id_new [expr {$::env(FUNCTION_ID_NEW)}]
set read_data [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.apb_rdata\\\[([0-9]+)\\\]} [$inst getName] -> bit]} { dict set read_data $bit $inst }
}
if {[dict size $read_data] != 32} { error "found [dict size $read_data] read data registers, expected 32" }

proc new_cell {master name location} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot add $name as $master" }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  $iterm connect $net
}

# WORD-0 TERM
# The term is built from what the register decode already holds: nets after the address ports
# that are 1 exactly when a set of address bits is all zero (Z) or when any of them is one (N),
# single bits and their buffered copies included. The largest sets are taken first, and of equal
# ones the net with a pin nearest the read data registers, which keeps the new wires short.
set address {}
for {set bit 2} {$bit <= 11} {incr bit} {
  lappend address [[$block findBTerm "apb_addr\[$bit\]"] getNet]
}
set candidates {}
set frontier $address
for {set level 0} {$level < 8} {incr level} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![combinational [$iterm getInst]]} continue
      set out [output_net [$iterm getInst]]
      if {$out eq "NULL" || [lsearch -exact $candidates $out] >= 0} continue
      lappend candidates $out
      lappend next $out
    }
  }
  set frontier $next
}
set tables [truth_tables $candidates $address]
set bits [llength $address]
set rows [expr {1 << $bits}]
set terms {}
foreach net $candidates {
  set table [dict get $tables $net]
  if {![llength $table]} continue
  # The set is every bit that some row of the term's rarer value holds at 0 throughout.
  foreach {kind value} {Z 1 N 0} {
    set free 0
    set count 0
    for {set row 0} {$row < $rows} {incr row} {
      if {[lindex $table $row] == $value} {
        set free [expr {$free | $row}]
        incr count
      }
    }
    set mask [expr {~$free & ($rows - 1)}]
    set size 0
    for {set bit 0} {$bit < $bits} {incr bit} { incr size [expr {($mask >> $bit) & 1}] }
    if {$size && [lindex $table 0] == $value && $count == (1 << ($bits - $size))} {
      lappend terms [list $kind $mask $size $net]
    }
  }
}
set point [[dict get $read_data 0] getLocation]
set chosen {}
set covered 0
while {$covered != $rows - 1} {
  set best ""
  foreach term $terms {
    lassign $term kind mask size net
    if {$mask & $covered} continue
    set distance 1e12
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {min($distance, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    if {$best eq "" || $size > $best_size || ($size == $best_size && $distance < $best_distance)} {
      set best $term
      set best_size $size
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "the address bits cannot be covered by disjoint terms" }
  lappend chosen $best
  set covered [expr {$covered | [lindex $best 1]}]
}
foreach term $chosen {
  lassign $term kind mask size net
  puts [format "FUNCTION word-0 term %s of %d address bits (mask 0x%03x): %s" $kind $size $mask [$net getName]]
}

# The terms give the word-0 term (high at word 0) or its complement. A single term is taken as
# it stands, and the other polarity is made by an inverter only where a gate needs it. Several
# terms are joined by one NOR, Z terms through an inverter each.
set zero_terms [lmap term $chosen { if {[lindex $term 0] eq "Z"} { lindex $term 3 } else continue }]
set one_terms [lmap term $chosen { if {[lindex $term 0] eq "N"} { lindex $term 3 } else continue }]
set added {}
set word_zero ""
set word_nonzero ""
if {[llength $chosen] == 1} {
  if {[llength $zero_terms]} { set word_zero [lindex $zero_terms 0] } else { set word_nonzero [lindex $one_terms 0] }
} else {
  set inputs $one_terms
  foreach net $zero_terms {
    set inverted [new_net id_word_term_[llength $inputs]]
    set inverter [new_cell INVx1_ASAP7_75t_R id_word_invert_[llength $inputs] $point]
    hook $inverter A $net
    hook $inverter Y $inverted
    lappend inputs $inverted
  }
  if {[llength $inputs] > 3} { error "the word-0 term needs a NOR of [llength $inputs] inputs" }
  set word_zero [new_net id_word_zero]
  set gate [new_cell NOR[llength $inputs]x1_ASAP7_75t_R id_word_zero_nor $point]
  foreach net $inputs pin [lrange {A B C} 0 [expr {[llength $inputs] - 1}]] { hook $gate $pin $net }
  hook $gate Y $word_zero
}

proc word_zero {} {
  if {$::word_zero eq ""} {
    set ::word_zero [new_net id_word_zero]
    set inverter [new_cell INVx1_ASAP7_75t_R id_word_zero_invert [[dict get $::read_data 0] getLocation]]
    hook $inverter A $::word_nonzero
    hook $inverter Y $::word_zero
  }
  return $::word_zero
}

# The next state of a bit that reads 1 in the old ID, taken before any D pin moves.
set reference ""
for {set bit 0} {$bit < 32} {incr bit} {
  if {($id_old >> $bit) & 1} {
    set reference [[[dict get $read_data $bit] findITerm D] getNet]
    break
  }
}

for {set bit 0} {$bit < 32} {incr bit} {
  if {!((($id_old ^ $id_new) >> $bit) & 1)} continue
  set register [dict get $read_data $bit]
  set d [$register findITerm D]
  set old [$d getNet]
  set location [$register getLocation]
  set next [new_net id_next_$bit]
  if {($id_new >> $bit) & 1} {
    set cell [new_cell AO21x1_ASAP7_75t_R id_set_$bit $location]
    hook $cell A1 $reference
    hook $cell A2 [word_zero]
    hook $cell B $old
  } else {
    # Low at word 0: the next state AND the complement of the word-0 term where the decode
    # holds it, else a NOR of the inverted next state and the term. An inverter that drives the
    # D pin already holds the inverted next state on its input.
    if {$word_nonzero ne ""} {
      set cell [new_cell AND2x2_ASAP7_75t_R id_clear_$bit $location]
      hook $cell A $old
      hook $cell B $word_nonzero
    } else {
      set out [driver $old]
      if {[string match INV* [[[$out getInst] getMaster] getName]]} {
        set inverted [[[$out getInst] findITerm A] getNet]
      } else {
        set inverted [new_net id_inverted_$bit]
        set inverter [new_cell INVx1_ASAP7_75t_R id_invert_$bit $location]
        hook $inverter A $old
        hook $inverter Y $inverted
      }
      set cell [new_cell NOR2x1_ASAP7_75t_R id_clear_$bit $location]
      hook $cell A $inverted
      hook $cell B $word_zero
    }
  }
  hook $cell Y $next
  $d disconnect
  $d connect $next
  puts "FUNCTION ID bit $bit: [$register getName] from [$old getName] to [$next getName]"
}

# Each new cell starts at the centre of the cells that it connects to, so that its wires stay
# short, and legalization then finds it a free site nearby.
foreach inst $added {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] ne $inst} { lappend neighbours $other }
    }
  }
  $inst setLocation {*}[centre $neighbours]
}
global_connect

# FROZEN OBJECTS
# As in the timing ECO: clock nets, their drivers, registers and macros are dont_touch.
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

# PLACEMENT AND ROUTING
# Cells of the start keep their places: they are locked while new cells are legalized. Nets
# whose pins changed lose their wires and are routed again alone.
proc place_and_route {before_cells before_nets} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $before_cells [$inst getName]] || [$inst getPlacementStatus] ni {PLACED FIRM}} continue
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  set touched {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} continue
    lappend touched $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "FUNCTION nets to route: [llength $touched]"
  global_route -end_incremental
  detailed_route -output_drc $::reports/function_route_drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 1} {[check_antennas] && $round <= 3} {incr round} {
    repair_antennas
    detailed_route -output_drc $::reports/function_route_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $::reports/function_antennas.log
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
  return $touched
}

# Data nets over the slew limit, hold ends under zero and a setup miss, in any scene.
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

# The edits are routed first, so that repair sees their real wires. Repair runs only if they
# left a miss, and then only on what misses.
set touched [place_and_route $start_cells $start_nets]
report_round edited
if {[misses]} {
  set repair_cells [cell_record]
  set repair_nets [net_record]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  if {[worst min] < 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -verbose
  }
  if {[worst max] < 0} {
    repair_timing -setup -skip_cell_moves -skip_pin_swap -skip_gate_cloning -verbose
  }
  lappend touched {*}[place_and_route $repair_cells $repair_nets]
  set touched [lsort -unique $touched]
  report_round repaired
}

# FIGURES
set cells_added 0
set cells_resized 0
set cells_moved 0
set cells_removed 0
set now [cell_record]
dict for {name entry} $now {
  if {![dict exists $start_cells $name]} {
    incr cells_added
    puts "FUNCTION new cell $name [lindex $entry 0]"
    continue
  }
  set before [dict get $start_cells $name]
  if {[lindex $entry 0] ne [lindex $before 0]} { incr cells_resized }
  if {[lrange $entry 1 3] ne [lrange $before 1 3]} { incr cells_moved }
}
dict for {name entry} $start_cells {
  if {![dict exists $now $name]} { incr cells_removed }
}
set units [$block getDbUnitsPerMicron]
puts [format "FUNCTION timing: setup %.1f ps to %.1f ps, hold %.1f ps to %.1f ps" \
  $start_setup [worst max] $start_hold [worst min]]
puts "FUNCTION cells: $cells_added added, $cells_resized resized, $cells_moved moved, $cells_removed removed"
puts "FUNCTION nets: [llength $touched] routed again, $rewired energy pins moved to the clear term"
puts [format "FUNCTION wire: %.1f um added" [expr {([wire_length] - $start_wire) / double($units)}]]

# RESULTS
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $physical $results/6_final.v
