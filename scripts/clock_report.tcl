set corner $::env(CLOCK_CORNER)
set skew_pct $::env(CLOCK_SKEW_MAX_PCT)

foreach library $::env(CLOCK_LIBS) { read_liberty $library }
foreach lef $::env(CLOCK_LEFS) { read_lef $lef }
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)

# PARASITICS
# Before routing, placement estimates stand in, which only shows that the script runs.
if {$::env(CLOCK_SPEF) eq "placement"} {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_SPEF)
}
set_propagated_clock [all_clocks]

# SRAM CLOCK PINS
# A register file's write clock is no register clock pin, so each macro brings all its clock pins.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}
if {![dict size $macros]} {
  puts "FAIL no SRAM macros in $::env(CLOCK_DEF)"
  exit 1
}

# LATENCY
# Latency at a pin is the late arrival of the rising clock edge, with the derates of the SDC.
proc latencies {pins} {
  lmap pin $pins { get_property $pin arrival_max_rise }
}

set misses 0
proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $macros [get_full_name $cell]]} {
      lappend srams {*}[get_pins -of_objects $cell -filter "is_clock"]
    } else {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    puts "FAIL clock $name reaches no register"
    exit 1
  }
  set register_latency [latencies $registers]
  set low [tcl::mathfunc::min {*}$register_latency]
  set high [tcl::mathfunc::max {*}$register_latency]
  set spread [expr {$high - $low}]
  set limit [expr {$period * $skew_pct / 100.0}]
  set prefix "${name}_${corner}"
  puts [format "FIGURE %s_registers %d" $prefix [llength $registers]]
  puts [format "FIGURE %s_insertion_ps %.1f" $prefix $high]
  puts [format "FIGURE %s_register_latency_min_ps %.1f" $prefix $low]
  puts [format "FIGURE %s_register_skew_ps %.1f" $prefix $spread]
  if {$spread > $limit} {
    miss [format "%s at %s: register skew %.1f ps, target at most %.1f ps (%s%% of the period)" $name $corner $spread $limit $skew_pct]
  }

  # SRAM clock pins may trail the registers by up to the tree plan's lag, which eases hold into the
  # macros, and must never lead them, which would cost both their reads and their hold.
  if {[llength $srams]} {
    set lag $::env(CLOCK_SRAM_LAG_PS)
    set sram_latency [latencies $srams]
    set sram_low [tcl::mathfunc::min {*}$sram_latency]
    set sram_high [tcl::mathfunc::max {*}$sram_latency]
    set outside [expr {max(0.0, $low - $sram_low, $sram_high - $high - $lag)}]
    puts [format "FIGURE %s_sram_pins %d" $prefix [llength $srams]]
    puts [format "FIGURE %s_sram_latency_min_ps %.1f" $prefix $sram_low]
    puts [format "FIGURE %s_sram_latency_max_ps %.1f" $prefix $sram_high]
    puts [format "FIGURE %s_sram_outside_ps %.1f" $prefix $outside]
    if {$outside > 0.0} {
      miss [format "%s at %s: SRAM clock pins at %.1f to %.1f ps, registers at %.1f to %.1f ps, lag allowed %.1f ps" $name $corner $sram_low $sram_high $low $high $lag]
    }
  }
}

if {$misses} {
  puts "Clock report $corner: $misses targets missed"
  exit 1
}
puts "Clock report $corner: pass"
