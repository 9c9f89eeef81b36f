proc eco_on_macro {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

# PATH GROUPS
# A path from an SRAM output counts as SRAM-fed, one that starts or ends at a port as a port
# path, and the rest as other.
proc eco_group {end} {
  set start [get_property $end startpoint]
  if {[eco_on_macro $start]} { return sram }
  if {[$start is_top_level_port] || [[$end pin] is_top_level_port]} { return port }
  return other
}

# FAILING CLASSES
# Prints one line for setup, hold and slew, a line for each clock pin over the slew limit and
# one for each data net over it.
# Ends within near_ps of failing are counted too. Times are in ps.
proc eco_classes {label scene near_ps} {
  set pick [expr {$scene eq "" ? {} : [list -scene $scene]}]
  foreach {side word} {max setup min hold} {
    set counts [dict create sram 0 port 0 other 0]
    set into_sram 0
    set failing 0
    set near 0
    set total 0.0
    set ends [find_timing_paths -path_delay $side -slack_max [sta::time_sta_ui [expr {$near_ps * 1e-12}]] -group_path_count 10000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint {*}$pick]
    foreach end $ends {
      set slack [$end slack]
      if {$slack >= 0} {
        incr near
        continue
      }
      incr failing
      dict incr counts [eco_group $end]
      if {[eco_on_macro [$end pin]]} { incr into_sram }
      set total [expr {$total + $slack}]
    }
    set worst [expr {[worst_slack -$side {*}$pick] * 1.0}]
    puts [format "CLASS %s %s failing %d sram %d port %d other %d into_sram %d near %d worst %.1f total %.1f" \
      $label $word $failing [dict get $counts sram] [dict get $counts port] [dict get $counts other] \
      $into_sram $near $worst [expr {$total * 1e12}]]
  }

  # Each net with a pin over the limit counts once, under the kind of its driver.
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 10000000 -no_line_splits {*}$scenes
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> name limit slew slack]} continue
    set pin [sta::get_port_pin_error pin $name]
    set net [expr {[$pin is_top_level_port] ? [get_nets -quiet -of_objects [get_ports $name]] : [$pin net]}]
    set net_name [get_full_name $net]
    set kind other
    if {[sta::is_clock $pin]} {
      set kind clock
    } elseif {[llength [get_ports -quiet -of_objects $net]]} {
      set kind port
    } else {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[eco_on_macro $driver]} { set kind sram }
      }
    }
    if {$kind eq "clock"} { puts [format "CLOCK_SLEW %s %s %.1f" $label $name $slew] }
    if {[dict exists $nets $net_name] && [lindex [dict get $nets $net_name] 1] >= $slew} continue
    dict set nets $net_name [list $kind $slew $name]
  }
  set counts [dict create clock 0 sram 0 port 0 other 0]
  set worst [dict create clock 0 sram 0 port 0 other 0]
  dict for {name entry} $nets {
    lassign $entry kind slew pin
    dict incr counts $kind
    if {$slew > [dict get $worst $kind]} { dict set worst $kind $slew }
    if {$kind ne "clock"} { puts [format "DATA_SLEW %s %s %s %s %.1f" $label $kind $name $pin $slew] }
  }
  set pins [regexp -all -line {\(VIOLATED\)} $text]
  puts [format "CLASS %s slew nets %d pins %d clock %d sram %d port %d other %d worst_clock %.1f worst_data %.1f" \
    $label [dict size $nets] $pins [dict get $counts clock] [dict get $counts sram] [dict get $counts port] [dict get $counts other] \
    [dict get $worst clock] [tcl::mathfunc::max [dict get $worst sram] [dict get $worst port] [dict get $worst other]]]
}

# HOLD ENDS
# One line for each end under the margin: its slack, start, path group and setup slack, in ps.
proc eco_hold_ends {label scene margin_ps} {
  set ends [find_timing_paths -path_delay min -slack_max [sta::time_sta_ui [expr {$margin_ps * 1e-12}]] -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -scene $scene]
  foreach end $ends {
    set pin [$end pin]
    puts [format "HOLD_END %s %s %.1f from %s %s setup %s" $label [get_full_name $pin] [expr {[$end slack] * 1e12}] \
      [get_full_name [get_property $end startpoint]] [eco_group $end] [get_property $pin slack_max]]
  }
  return $ends
}
