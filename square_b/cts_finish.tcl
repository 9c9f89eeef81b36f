source [file join [file dirname [info script]] .. flow cts_finish.tcl]

# CHANNEL CLOCKS
# With the north row upright, a gated macro's clock pin stands at the far end of its channel, and
# its gate beside the branch buffer at the channel's foot. The gate's output net is a signal net
# to design repair, which buffered it for slew with a chain of small cells (three, 91 ps, on the
# first coefficient store in final layout 2). Where such a chain stands between a gate and its
# macro, the chain goes, the gate gets a clock buffer of its own on its clock input (FDE_CHANNEL_FEED)
# and moves half way along the wire from that buffer to the macro's first buffer, so that the
# feed and the gate each drive half of it; both nets are then clock nets, kept from repair and
# recovery by dont_touch.
if {[info exists ::env(FDE_CHANNEL_FEED)]} {
  set channel_feed [[ord::get_db] findMaster $::env(FDE_CHANNEL_FEED)]
  set moved_gates 0
  dict for {key feed} $feeds {
    lassign $key inst_name net_name
    if {![dict exists $::fde_macro_gates $net_name]} continue
    lassign $feed index feed_net pin_buffers pads
    set gate [$block findInst [lindex [dict get $::fde_macro_gates $net_name] 0]]
    set gate_net [[output_pin $gate] getNet]
    set first [expr {[llength $pads] ? [list [lindex $pads 0]] : $pin_buffers}]
    set first_names [lmap buffer $first { $buffer getName }]
    # the cells between the gate and the macro's first buffers
    set between {}
    set nets [list $gate_net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $first_names [$inst getName]] >= 0} continue
        if {![is_tree_cell $inst]} {
          utl::error FLW 940 "channel clock: [$inst getName] on the clock of $inst_name is no buffer"
        }
        lappend between $inst
        lappend nets [[output_pin $inst] getNet]
      }
    }
    if {![llength $between]} continue
    foreach inst $between {
      set net [[output_pin $inst] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    foreach buffer $first { [input_pin $buffer] disconnect; [input_pin $buffer] connect $gate_net }
    # the gate's own feed
    set gate_clock [$gate findITerm CLK]
    set clock_net [$gate_clock getNet]
    set driver [$clock_net getFirstOutput]
    if {[llength [$clock_net getITerms]] == 2 && $driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
      set feed_inst [$driver getInst]
    } else {
      lassign [$gate getLocation] x y
      set own_net [add_clock_net $block "clknet_channel_feed_$index"]
      set feed_inst [add_buffer $block $channel_feed "clkbuf_channel_feed_$index" $clock_net $own_net $x $y]
      $gate_clock disconnect
      $gate_clock connect $own_net
    }
    # half way along the wire, across first and then up or down the channel
    lassign [$feed_inst getLocation] feed_x feed_y
    lassign [[lindex $first 0] getLocation] end_x end_y
    set half [expr {(abs($end_x - $feed_x) + abs($end_y - $feed_y)) / 2}]
    set across [expr {min($half, abs($end_x - $feed_x))}]
    set x [expr {$feed_x + ($end_x >= $feed_x ? $across : -$across)}]
    set rest [expr {$half - $across}]
    set y [expr {$feed_y + ($end_y >= $feed_y ? $rest : -$rest)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    foreach net [list $gate_net [$gate_clock getNet]] {
      $net setSigType CLOCK
      $net setDoNotTouch 1
    }
    $feed_inst setDoNotTouch 1
    $gate setDoNotTouch 1
    puts [format "Channel clock of %s: %d repair buffers taken out, gate moved to (%.1f, %.1f)" \
      $inst_name [llength $between] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr moved_gates
  }
  puts "Gates moved into their channels: $moved_gates"
  if {$moved_gates} {
    detailed_placement
    estimate_parasitics -placement
    dict for {key feed} $feeds {
      lassign $key inst_name net_name
      puts [format "SRAM clock latency %s: %.1f ps, window top %.1f ps" $inst_name \
        [macro_latency $inst_name [dict get $macros $key]] [dict get $window_top clk]]
    }
    repair_timing_helper
  }
}

# POWER RECOVERY
# Paths with slack over the margin give it up for smaller cells and higher thresholds. Hold is
# repaired again in both modes afterwards, since smaller cells also change the short paths.
repair_timing -recover_power 100 -setup_margin $::env(FDE_RECOVERY_MARGIN) -verbose
unset_path_exceptions -from [get_ports {rst_n preset_n}]
source $::env(FDE_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_input_delay -clock clk [get_ports rst_n]
unset_input_delay -clock pclk [get_ports preset_n]
source $::env(FDE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
