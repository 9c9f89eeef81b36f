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

# ABSTRACT
if {[catch {
  read_lef $::env(CHECK_TECH_LEF)
  read_lef $::env(CHECK_LEF)
} message]} {
  puts "FAIL the abstract could not be read: $message"
  exit 1
}
set master [[ord::get_db] findMaster fde]
if {$master eq "NULL"} {
  puts "FAIL the abstract has no macro fde"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# OUTLINE
# The revision's die, in um, where the make gives it.
if {[info exists ::env(CHECK_OUTLINE)] && [llength $::env(CHECK_OUTLINE)] == 2} {
  lassign $::env(CHECK_OUTLINE) want_width want_height
  if {abs(double($width) / $dbu - $want_width) > 0.005 || abs(double($height) / $dbu - $want_height) > 0.005} {
    fault [format "the abstract is %.3f x %.3f um, the die %s x %s um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $want_width $want_height]
  }
}

# Each pin needs a shape on a routing layer that touches the outline, on the expected side.
set sides {}
set layers {}
set signals {}
set supplies {}
set straps {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set side {}
      if {[$box yMin] == 0} { lappend side S }
      if {[$box yMax] == $height} { lappend side N }
      if {[$box xMin] == 0} { lappend side W }
      if {[$box xMax] == $width} { lappend side E }
      lappend found [list [$layer getName] $side]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    if {![llength $found]} { fault "supply pin $name has no shape on a routing layer" }
    foreach shape $found { dict incr straps "$name on [lindex $shape 0]" }
    continue
  }
  lappend signals $name
  set edge [lsearch -inline -not -exact -index 1 $found {}]
  if {![llength $found]} {
    fault "pin $name has no shape on a routing layer"
  } elseif {$edge eq ""} {
    fault "pin $name does not reach the outline"
  } elseif {[lindex $edge 1] ne $::env(CHECK_PIN_SIDE)} {
    fault "pin $name is on side [lindex $edge 1], not $::env(CHECK_PIN_SIDE)"
  } else {
    dict incr sides [lindex $edge 1]
    dict incr layers [lindex $edge 0]
  }
}
foreach supply {VDD VSS} {
  if {$supply ni $supplies} { fault "no supply pin $supply" }
}
if {!$faults} {
  pass [format "abstract %.2f x %.2f um, %d signal pins by side {%s} and layer {%s}, supplies %s" \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $signals] $sides $layers [join [lmap {key count} $straps { format "%s (%d)" $key $count }] {, }]]
}

# TIMING MODELS
define_corners SS FF
if {[catch {
  read_liberty -corner SS $::env(CHECK_LIB_SS)
  read_liberty -corner FF $::env(CHECK_LIB_FF)
} message]} {
  puts "FAIL the timing models could not be read: $message"
  exit 1
}
foreach corner {SS FF} {
  set cell [get_lib_cells -quiet fde_$corner/fde]
  if {$cell eq ""} {
    puts "FAIL the $corner model has no cell fde in a library fde_$corner"
    exit 1
  }
  set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
  set missing [lmap name $signals { if {$name in $pins} continue; set name }]
  if {[llength $missing]} { fault "$corner model lacks [llength $missing] pins of the abstract: [lrange $missing 0 9]" }
}

# A wrapper holds one instance of the block, each port on a top port of the same name.
set buses {}
foreach name $signals {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} { dict lappend buses $base $bit }
}
set ports {}
set declarations {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {$name ni $signals} continue
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    if {$base in $ports} continue
    set bits [lsort -integer [dict get $buses $base]]
    lappend declarations "$direction \[[lindex $bits end]:[lindex $bits 0]\] $base;"
    set name $base
  } else {
    lappend declarations "$direction $name;"
  }
  lappend ports $name
}
set wrapper $::env(CHECK_WORK)/wrapper.v
set stream [open $wrapper w]
puts $stream "module wrapper ([join $ports {, }]);"
puts $stream [join $declarations \n]
puts $stream "fde u_fde ([join [lmap port $ports { format {.%s(%s)} $port $port }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design wrapper

# Every output must leave the fast model earlier than the slow one, late and early alike.
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]
set worst {}
set slow {}
set outputs 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  incr outputs
  foreach delay {max min} {
    set times {}
    foreach corner {SS FF} {
      set path [lindex [find_timing_paths -unconstrained -path_delay $delay -corner $corner -to $port] 0]
      if {$path eq ""} {
        fault "$name has no $delay clock-to-output arc at $corner"
        continue
      }
      set time [get_property [lindex [get_property $path points] end] arrival]
      dict set times $corner $time
      set key "$corner $delay"
      if {![dict exists $worst $key] || ($delay eq "max" ? $time > [dict get $worst $key] : $time < [dict get $worst $key])} {
        dict set worst $key $time
      }
    }
    if {[dict size $times] == 2 && [dict get $times FF] >= [dict get $times SS]} {
      lappend slow [format "%s %s %.1f ps at FF, %.1f ps at SS" $name $delay [dict get $times FF] [dict get $times SS]]
    }
  }
}
if {[llength $slow]} {
  fault "[llength $slow] clock-to-output arcs are not faster at FF, such as [join [lrange $slow 0 2] {; }]"
} elseif {[dict size $worst] == 4} {
  pass [format "%d outputs, clock-to-output at 10 fF: SS %.1f to %.1f ps, FF %.1f to %.1f ps" $outputs \
    [dict get $worst {SS min}] [dict get $worst {SS max}] [dict get $worst {FF min}] [dict get $worst {FF max}]]
}

if {$faults} {
  puts "Abstract and timing models: $faults faults"
  exit 1
}
puts "HANDOFF CHECK PASS abstract and timing models"
