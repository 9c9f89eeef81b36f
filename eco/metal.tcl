# SESSION
define_corners SS FF
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner FF $lib }
read_db $::env(METAL_START_DB)
source $::env(ECO_SET_RC)
set value_depth 16
source [file join [file dirname [info script]] logic.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set results $::env(METAL_RESULTS)
set reports $::env(METAL_REPORTS)

source [file join [file dirname [info script]] modes.tcl]

proc report_worst {stage} {
  foreach {mode corner scene} $::scenes {
    set_mode $mode
    puts [format "METAL timing %s %s %s: setup %.1f ps, hold %.1f ps" $stage $mode $corner \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  set_mode func
}

report_worst start
set start_setup [worst max]
set start_hold [worst min]

# LAYERS
# The masks from V4 up stay as released: metal above the top ECO layer, and every via that
# reaches it.
set top_layer [$tech findLayer $::env(METAL_TOP_LAYER)]
if {$top_layer eq "NULL"} { error "no layer $::env(METAL_TOP_LAYER)" }
set top_level [$top_layer getRoutingLevel]

proc frozen_layer {layer} {
  if {[$layer getType] eq "ROUTING"} { return [expr {[$layer getRoutingLevel] > $::top_level}] }
  set above [$layer getUpperLayer]
  expr {$above ne "NULL" && [$above getRoutingLevel] > $::top_level}
}

# Wires of a net on the frozen layers, as layer and points in the order the wire holds them.
proc frozen_wires {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      if {[frozen_layer $layer]} { lappend shapes "[$layer getName] [$decoder getPoint]" }
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      if {[frozen_layer [$via getBottomLayer]] || [frozen_layer [$via getTopLayer]]} { lappend shapes "[$via getName]" }
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      lappend shapes "[[$decoder getVia] getName]"
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {[frozen_layer $layer]} { lappend shapes "[$layer getName] rect [$decoder getRect]" }
    }
  }
  return $shapes
}

proc frozen_record {} {
  set record [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set shapes [frozen_wires $net]
    if {[llength $shapes]} { dict set record [$net getName] $shapes }
  }
  return $record
}

proc reaches_frozen {net} { expr {[llength [frozen_wires $net]] > 0} }

# START RECORD
# Every cell with its master and place, fill included; nets by pins.
proc cell_record {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc net_record {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
  }
  return $nets
}

proc wire_length {} {
  set total 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr total [[$net getWire] getLength]
  }
  return $total
}

set start_cells [cell_record]
set start_nets [net_record]
set start_frozen [frozen_record]
set start_wire [wire_length]
puts "METAL start: [dict size $start_cells] cells, [dict size $start_frozen] nets with wire from $::env(METAL_TOP_LAYER) up"

# PLACES
proc distance {point other} {
  expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_distance {net point} {
  set best 1e12
  foreach iterm [$net getITerms] { set best [expr {min($best, [distance [pin_point $iterm] $point])}] }
  return $best
}

# Of nets that carry the same value, the nearest to a point whose wires stay below the frozen
# layers, since a net that gains a pin is routed again whole, and whose driver is stronger than x1
# and whose transition is within METAL_SLEW_AIM_PS now, since a new branch of 10 to 20 um takes
# such a net over the slew limit; failing that, the nearest.
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value > $worst} { set worst $value }
    }
  }
  return $worst
}

proc slow_net {net} { expr {[net_slew $net] > $::env(METAL_SLEW_AIM_PS)} }

proc weak_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [regexp {x(p[0-9]+|1)_} [[[$iterm getInst] getMaster] getName]] }
  }
  return 0
}

proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    set key [list [reaches_frozen $net] [expr {[weak_driver $net] || [slow_net $net]}] [net_distance $net $point]]
    if {$best eq "" || [before $key $best_key]} {
      set best $net
      set best_key $key
    }
  }
  if {$best eq ""} { error "no candidate net" }
  if {[lindex $best_key 0]} { puts "METAL warning: [$best getName] has wire from $::env(METAL_TOP_LAYER) up and is routed again" }
  return $best
}

# REGISTERS
proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one register $pattern, found [llength $found]" }
  lindex $found 0
}

# The pin where a register's next state can be cut: its D pin, or the input of the buffers in
# front of it while the net between reaches the frozen layers.
# A buffer is passed only if the net after it has no other load, or the cut would reach that
# load too.
proc cut_pin {register} {
  set iterm [$register findITerm D]
  while {[reaches_frozen [$iterm getNet]]} {
    set out [driver [$iterm getNet]]
    if {![string match BUF* [[[$out getInst] getMaster] getName]]} break
    set loads [llength [lmap other [[$iterm getNet] getITerms] { if {[$other isInputSignal]} { set other } else continue }]]
    if {$loads != 1} { error "[[$iterm getNet] getName] before [$register getName] has $loads loads" }
    set iterm [[$out getInst] findITerm A]
  }
  return $iterm
}

proc before {key other} {
  foreach value $key other_value $other {
    if {$value < $other_value} { return 1 }
    if {$value > $other_value} { return 0 }
  }
  return 0
}

# ADDRESS TERMS
# Nets in the address decode, found by their function of the address bits 2 to 11.
set address {}
for {set bit 2} {$bit <= 11} {incr bit} { lappend address [[$block findBTerm "apb_addr\[$bit\]"] getNet] }

proc fan_out_cone {sources levels} {
  set found {}
  set frontier $sources
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![combinational [$iterm getInst]]} continue
        set out [output_net [$iterm getInst]]
        if {$out eq "NULL" || [lsearch -exact $found $out] >= 0} continue
        lappend found $out
        lappend next $out
      }
    }
    set frontier $next
  }
  return $found
}

set decode [concat $address [fan_out_cone $address 16]]
set decode_tables [truth_tables $decode $address]

# The table of an expression over a2 to a11, rows as truth_tables orders them, with x in the
# rows where the care expression is 0.
proc address_table {expression {care 1}} {
  set table {}
  for {set row 0} {$row < 1024} {incr row} {
    for {set bit 2} {$bit <= 11} {incr bit} { set a$bit [expr {($row >> (11 - $bit)) & 1}] }
    lappend table [expr "($care) ? (($expression) ? 1 : 0) : {x}"]
  }
  return $table
}

proc fits {table wanted} {
  if {[llength $table] != [llength $wanted]} { return 0 }
  foreach bit $table want $wanted {
    if {$want ne "x" && $bit != $want} { return 0 }
  }
  return 1
}

proc address_nets {expression point care} {
  set wanted [address_table $expression $care]
  set nets {}
  foreach net $::decode {
    if {[fits [dict get $::decode_tables $net] $wanted]} { lappend nets $net }
  }
  foreach net $nets {
    puts [format "METAL candidate %s for %s: %.1f um, wire from %s up %d" [$net getName] $expression \
      [expr {[net_distance $net $point] / double([$::block getDbUnitsPerMicron])}] $::env(METAL_TOP_LAYER) [reaches_frozen $net]]
  }
  return $nets
}

# SPARE CELLS
# A spare is free while every input is on its group's tie net. The nearest free one of a master
# is taken.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} { lappend spares $inst }
}
set used {}

proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL" || ![string match spare_tie_net_* [[$iterm getNet] getName]]} { return 0 }
  }
  return 1
}

proc take_spare {master point} {
  set best ""
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne $master || ![free_spare $inst]} continue
    set gap [distance [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "no free spare $master" }
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect }
  }
  lappend ::used $best
  return $best
}

# The way from a point to the nearest free spare of a master.
proc spare_gap {master point} {
  set gap 1e12
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne $master || ![free_spare $inst]} continue
    set gap [expr {min($gap, [distance [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] $point])}]
  }
  return $gap
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "cannot make net $name" }
  $net setSigType SIGNAL
  return $net
}

# A spare gate of the master, with its inputs on the given nets (pin name and net in turn), and
# its output on a new net.
proc spare_gate {master point name inputs} {
  set inst [take_spare $master $point]
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    $iterm connect $net
  }
  set out [new_net $name]
  [$inst findITerm Y] connect $out
  puts [format "METAL spare %s %s at (%.2f, %.2f) um: %s" [$inst getName] $master \
    [expr {[[$inst getBBox] xMin] / double([$::block getDbUnitsPerMicron])}] \
    [expr {[[$inst getBBox] yMin] / double([$::block getDbUnitsPerMicron])}] $name]
  return $out
}

# A net of the address decode that computes the expression where care is 1, near the point. A net
# below the frozen layers is taken first; failing that, one that computes the complement,
# through a spare inverter. A net whose nearest pin is farther than METAL_TAP_UM from the point
# is reached through a spare buffer beside that pin, since the decode's own drivers are sized
# for their present loads.
proc address_term {expression point name {care 1}} {
  set nets [address_nets $expression $point $care]
  set good [lmap net $nets { if {[reaches_frozen $net]} continue; set net }]
  if {![llength $good]} {
    set inverted [lmap net [address_nets "!($expression)" $point $care] { if {[reaches_frozen $net]} continue; set net }]
    if {[llength $inverted]} {
      set net [tap [nearest_net $inverted $point] $point $name 1]
      puts "METAL term $expression: inverted, [$net getName]"
      return $net
    }
  }
  if {![llength $nets]} { error "no net in the address decode computes $expression" }
  set net [tap [nearest_net $nets $point] $point $name]
  puts "METAL term $expression: [$net getName]"
  return $net
}

# With invert set, the tap is a spare inverter, beside the pin where the wire is long and at the
# point where it is short, so that the gates at the point keep the spares of their own group.
proc tap {net point name {invert 0}} {
  set units [$::block getDbUnitsPerMicron]
  if {[net_distance $net $point] <= $::env(METAL_TAP_UM) * $units} {
    if {!$invert} { return $net }
    return [spare_gate INVx2_ASAP7_75t_R $point $name [list A $net]]
  }
  set nearest ""
  foreach iterm [$net getITerms] {
    set gap [distance [pin_point $iterm] $point]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $iterm
      set nearest_gap $gap
    }
  }
  set master [expr {$invert ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set tapped [spare_gate $master [pin_point $nearest] ${name}_tap [list A $net]]
  repeat $tapped $point $name
}

# A spare buffer's wire to a far point gets repeaters on the way, each within METAL_REPEAT_UM of
# the one before and a third of that nearer the point, since a spare BUFx2 drives only that much wire within the
# slew limit. A group holds two buffers and two inverters, and several wires can take the same
# way, so inverters serve where no buffer is free, and an odd count gets one more inverter at
# the end. The spares within METAL_TAP_UM of the point are left to the gates of the change.
proc repeat {net point name} {
  set limit [expr {$::env(METAL_REPEAT_UM) * [$::block getDbUnitsPerMicron]}]
  set from [pin_point [driver $net]]
  set inverted 0
  set index 0
  while {[distance $from $point] > $limit} {
    set best_place ""
    foreach inst $::spares {
      set master [[$inst getMaster] getName]
      if {$master ni {BUFx2_ASAP7_75t_R INVx2_ASAP7_75t_R} || ![free_spare $inst]} continue
      set place [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
      set left [distance $place $point]
      if {[distance $from $place] > $limit || $left > [distance $from $point] - $limit / 3} continue
      if {$left < $::env(METAL_TAP_UM) * [$::block getDbUnitsPerMicron]} continue
      set key [list [expr {$master ne "BUFx2_ASAP7_75t_R"}] $left]
      if {$best_place eq "" || [before $key $best_key]} {
        set best_place $place
        set best_master $master
        set best_key $key
      }
    }
    if {$best_place eq ""} break
    set net [spare_gate $best_master $best_place ${name}_repeat$index [list A $net]]
    if {$best_master eq "INVx2_ASAP7_75t_R"} { set inverted [expr {!$inverted}] }
    set from $best_place
    incr index
  }
  if {$inverted} { set net [spare_gate INVx2_ASAP7_75t_R $from ${name}_repeat$index [list A $net]] }
  return $net
}

# NEXT STATE
# The new next state is the old one OR the term NOR(p, q), by one OAI22 with the old next state
# inverted on both lower inputs: not((p + q) * not(old)).
proc add_term {cut p q name} {
  set point [pin_point $cut]
  set old [$cut getNet]
  set inverted [spare_gate INVx2_ASAP7_75t_R $point ${name}_old_n [list A $old]]
  set next [spare_gate OAI22x1_ASAP7_75t_R $point ${name}_next [list A1 $p A2 $q B1 $inverted B2 $inverted]]
  $cut disconnect
  $cut connect $next
  puts "METAL next state [[$cut getInst] getName]/[[$cut getMTerm] getName]: [$old getName] to [$next getName]"
}

foreach inst $spares { $inst setDoNotTouch 0 }
foreach inst [$block getInsts] { if {[string match spare_tie_* [$inst getName]]} { $inst setDoNotTouch 0 } }
foreach net [$block getNets] { if {[string match spare_tie_net_* [$net getName]]} { $net setDoNotTouch 0 } }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(METAL_TOP_LAYER)
global_route -start_incremental

# SLAVE ERROR
# A write to any word but CONTROL (word 1) also errs. Within the mapped words, word 1 is
# a2 = 1 with a3, a4 and a5 at 0, and the old next state already holds every unmapped word, so
# the new term is R * W * not(word 1), where R is the response's next state (ready_register's),
# and W the write strobe:
#   not(word 1) = NAND(NOR(o49, o1011), NOR(a3, not a2)) with o49 = a4 + ... + a9, o1011 = a10 + a11
#   term = NOR(NAND(R, not(word 1)), not W)
set error_register [register {^u_regs\.apb_slverr}]
set ready_register [register {^u_regs\.ready_register}]
set error_cut [cut_pin $error_register]
if {[reaches_frozen [$error_cut getNet]]} { puts "METAL warning: the next state of [$error_register getName] is cut on [[$error_cut getNet] getName], which reaches the frozen layers" }
set point [pin_point $error_cut]
set response [[$ready_register findITerm D] getNet]

set write_port [[$block findBTerm apb_write] getNet]
set write_nets [fan_out_cone [list $write_port] 4]
set write_tables [truth_tables $write_nets [list $write_port]]
set write_inverted {}
foreach net $write_nets {
  if {[dict get $write_tables $net] eq {1 0}} { lappend write_inverted $net }
}
if {![llength $write_inverted]} { error "no inverted copy of apb_write" }

# An inverted copy with a weak driver is left alone, and a spare inverter makes the term from a
# copy of the other polarity.
set candidate [nearest_net $write_inverted $point]
set write_copies {}
foreach net $write_nets {
  if {[dict get $write_tables $net] eq {0 1} && ![weak_driver $net]} { lappend write_copies $net }
}
if {[weak_driver $candidate] && [llength $write_copies]} {
  set not_write [tap [nearest_net $write_copies $point] $point metal_error_not_write 1]
} else {
  set not_write [tap $candidate $point metal_error_not_write]
}
puts "METAL term not apb_write: [$not_write getName]"

set o49 [address_term {$a4 || $a5 || $a6 || $a7 || $a8 || $a9} $point metal_error_o49]
set o1011 [address_term {$a10 || $a11} $point metal_error_o1011]
set a3 [address_term {$a3} $point metal_error_a3]
set not_a2 [address_term {!$a2} $point metal_error_not_a2]
set upper_zero [spare_gate NOR2x1_ASAP7_75t_R $point metal_error_upper_zero [list A $o49 B $o1011]]
set low_one [spare_gate NOR2x1_ASAP7_75t_R $point metal_error_low_one [list A $a3 B $not_a2]]
set not_control [spare_gate NAND2x1_ASAP7_75t_R $point metal_error_not_control [list A $upper_zero B $low_one]]
set not_term [spare_gate NAND2x1_ASAP7_75t_R $point metal_error_not_term [list A $response B $not_control]]
add_term $error_cut $not_term $not_write metal_error

# ID
# Each bit that the new ID sets reads 1 at word 0. The next state of a bit that reads 1 in the
# old ID (F) is, at word 0, "read access, no reset"; at every other word where it can be 1 (the
# status words 2 to 11) one of a3, a4 and a5 is 1, and at word 1 and the unmapped words it is 0.
# So the new term is F * not(a3) * not(a4 + a5), where a4 + a5 matters only at the mapped words
# with a3 at 0:
#   term = NOR(NAND(F, not a3), a4 + a5)
set id_old [expr {$::env(METAL_ID_OLD)}]
set id_new [expr {$::env(METAL_ID_NEW)}]
if {$id_old & ~$id_new} { error "the new ID clears a bit, which this change does not provide for" }
set reference_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {($id_old >> $bit) & 1} { lappend reference_bits $bit }
}
for {set bit 0} {$bit < 32} {incr bit} {
  if {!((($id_old ^ $id_new) >> $bit) & 1)} continue
  set target [register "^u_regs\\.apb_rdata\\\\\\\[$bit\\\\\\\]"]
  set cut [cut_pin $target]
  if {[reaches_frozen [$cut getNet]]} { puts "METAL warning: the next state of [$target getName] is cut on [[$cut getNet] getName], which reaches the frozen layers" }
  set point [pin_point $cut]
  # A reference net with a weak driver gets a spare buffer beside that driver, so that the new
  # branch on it is only as long as the way to that spare; the others are reached from their
  # nearest pin. Of the nets without wire above M4, the one with the shortest such branch is taken.
  set best ""
  foreach reference_bit $reference_bits {
    set reference [cut_pin [register "^u_regs\\.apb_rdata\\\\\\\[$reference_bit\\\\\\\]"]]
    set net [$reference getNet]
    set weak [expr {[weak_driver $net] || [slow_net $net]}]
    if {$weak} {
      set reach [spare_gap BUFx2_ASAP7_75t_R [pin_point [driver $net]]]
    } else {
      set reach [distance [pin_point $reference] $point]
    }
    set key [list [reaches_frozen $net] $reach]
    if {$best eq "" || [before $key $best_key]} {
      set best $reference
      set best_key $key
      set best_weak $weak
    }
  }
  if {$best_weak} {
    set net [$best getNet]
    set tapped [spare_gate BUFx2_ASAP7_75t_R [pin_point [driver $net]] metal_id_${bit}_reference_tap [list A $net]]
    set reference [repeat $tapped $point metal_id_${bit}_reference]
  } else {
    set reference [tap [$best getNet] $point metal_id_${bit}_reference]
  }
  puts "METAL term ID reference: [$reference getName] ([[$best getInst] getName]/[[$best getMTerm] getName])"
  set not_a3 [address_term {!$a3} $point metal_id_${bit}_not_a3]
  set o45 [address_term {$a4 || $a5} $point metal_id_${bit}_o45 {!$a3 && !($a4 && $a5) && !($a6 || $a7 || $a8 || $a9 || $a10 || $a11)}]
  set not_word [spare_gate NAND2x1_ASAP7_75t_R $point metal_id_${bit}_not_term [list A $reference B $not_a3]]
  add_term $cut $not_word $o45 metal_id_$bit
}

# Every spare, tie cell and tie net is dont_touch again, used or not.
foreach inst $spares { $inst setDoNotTouch 1 }
foreach inst [$block getInsts] { if {[string match spare_tie_* [$inst getName]]} { $inst setDoNotTouch 1 } }
foreach net [$block getNets] { if {[string match spare_tie_net_* [$net getName]]} { $net setDoNotTouch 1 } }
set kept [llength [lmap inst [$block getInsts] { if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} { set inst } else continue }]]
puts "METAL dont_touch: $kept spare and tie cells"

# ROUTING
# Nets whose pins changed lose their wires and are routed again alone, below the frozen layers.
# Cells stay as they are: no fill is taken out, and antennas are cured by metal alone.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  lappend touched $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "METAL nets to route: [llength $touched]"
global_route -end_incremental
detailed_route -output_drc $reports/metal_route_drc.rpt -droute_end_iter 64 -bridge_antennas -verbose 1
set antennas [check_antennas -report_file $reports/metal_antennas.log]
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
report_worst edited

# FIGURES
set cells_added 0
set cells_changed 0
set now [cell_record]
dict for {name entry} $now {
  if {![dict exists $start_cells $name]} {
    incr cells_added
    puts "METAL new cell $name [lindex $entry 0]"
  } elseif {$entry ne [dict get $start_cells $name]} {
    incr cells_changed
    puts "METAL changed cell $name"
  }
}
set cells_removed [expr {[dict size $start_cells] - ([dict size $now] - $cells_added)}]

set frozen_changed {}
set now_frozen [frozen_record]
foreach name [lsort -unique [concat [dict keys $start_frozen] [dict keys $now_frozen]]] {
  set before [expr {[dict exists $start_frozen $name] ? [dict get $start_frozen $name] : {}}]
  set after [expr {[dict exists $now_frozen $name] ? [dict get $now_frozen $name] : {}}]
  if {$before ne $after} { lappend frozen_changed $name }
}
foreach name $frozen_changed { puts "METAL frozen layers changed on $name" }

# Data nets over the slew limit in any scene, those of the change by name.
set slew_nets {}
foreach {mode corner scene} $scenes {
  set_mode $mode
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -scenes $scene
  set text [sta::redirect_string_end]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $text] {
    if {![sta::is_clock [sta::get_port_pin_error pin $name]]} { lappend slew_nets $name }
  }
}
set_mode func
foreach name [lsort -unique $slew_nets] { puts "METAL slew miss at $name" }

set drc 0
if {[file exists $reports/metal_route_drc.rpt]} {
  set handle [open $reports/metal_route_drc.rpt]
  set drc [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

# Worst transition at the pins of each net of the change, at SS.
foreach name $touched {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value > $worst} { set worst $value }
    }
  }
  puts [format "METAL slew %s: %.1f ps" $name $worst]
}

set units [$block getDbUnitsPerMicron]
puts [format "METAL timing: setup %.1f ps to %.1f ps, hold %.1f ps to %.1f ps" \
  $start_setup [worst max] $start_hold [worst min]]
puts "METAL cells: $cells_added added, $cells_removed removed, $cells_changed moved or resized, [llength $used] spares used"
puts "METAL nets: [llength $touched] routed again, [llength $frozen_changed] with changed wire from $::env(METAL_TOP_LAYER) up"
puts [format "METAL wire: %.1f um added" [expr {([wire_length] - $start_wire) / double($units)}]]
puts "METAL checks: $drc routing violations, $antennas antenna violations, [llength [lsort -unique $slew_nets]] slew misses"
set left [dict create]
foreach inst $spares {
  if {[free_spare $inst]} { dict incr left [[$inst getMaster] getName] }
}
puts "METAL spares left: [lsort -stride 2 -index 0 $left]"

# A metal-only change that moved a cell or a frozen wire, or left a miss, is no result.
set faults {}
if {$cells_added || $cells_removed || $cells_changed} { lappend faults "cells changed" }
if {[llength $frozen_changed]} { lappend faults "wire from $::env(METAL_TOP_LAYER) up changed" }
if {$drc || $antennas} { lappend faults "routing or antenna violations" }
if {[llength $slew_nets]} { lappend faults "slew misses" }
if {[worst max] < 0 || [worst min] < 0} { lappend faults "timing misses" }
if {[llength $faults]} { error "metal ECO: [join $faults {, }]" }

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
