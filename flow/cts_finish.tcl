set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Drivers of the nets under root that clock flops, by way of the tree's buffers only. Nets that
# feed only clock gates lie higher in the tree and are passed over.
proc leaf_drivers {block root} {
  set drivers {}
  set nets [list $root]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[is_register $inst]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
      lappend drivers [$driver getInst]
    }
  }
  return $drivers
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

proc late_slew {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Every net of the clock network, from the clock ports through buffers, inverters and clock gates.
proc clock_nets {block} {
  set nets {}
  foreach clock [get_clocks *] {
    foreach port [get_property $clock sources] {
      lappend nets [[$block findBTerm [get_full_name $port]] getNet]
    }
  }
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $found [$net getId]]} continue
    dict set found [$net getId] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
      set output [output_pin $inst]
      if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
  dict values $found
}

proc add_clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc add_buffer {block master name input output x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [input_pin $buffer] connect $input
  [output_pin $buffer] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc macro_latency {inst_name pins} {
  tcl::mathfunc::max {*}[lmap pin_name $pins { get_property [get_pins $inst_name/$pin_name] arrival_max_rise }]
}

# SRAM CLOCK PINS
# The macros hang from the north edge, so the nearest leaf buffer of the tree stands far from
# their clock pins. Each macro gets a feed buffer of its own beside the branch buffer over that
# leaf, on the branch buffer's input net, and each clock pin a buffer beside it. The wire up the
# channel is a net of its own with light loads, no net of the tree reaches the macro, and the
# macro is as many stages from the root as the leaf's registers.
# Where the pre-tree hook of a variant has set a clock gate aside for a macro's pins
# (::fde_macro_gates, from the gate's output net to the gate and the net of its clock input), the
# gate is that macro's feed: it stands beside the branch buffer, with its clock input on the
# branch buffer's input net, and the tree is searched below the gate's own clock net.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
# The clock pins of one macro that came off one net share a feed.
set macros {}
foreach entry $::fde_sram_clocks {
  lassign $entry inst_name pin_name net_name
  dict lappend macros [list $inst_name $net_name] $pin_name
}
set feeds {}
set hung 0

# GATE FEEDS
# A clock gate's clock pin loads a branch net several times as much as a buffer does. Where a
# variant names a master in FDE_GATE_FEED, the gates of one branch share a buffer of that master
# on the input net of the branch buffer's driver, one level up, so that the branch net sees one
# buffer input and the gated pins stay as many stages from the root as the registers.
set ::fde_gate_feeds {}
proc gate_source {block tap} {
  set tap_net [[input_pin $tap] getNet]
  if {![info exists ::env(FDE_GATE_FEED)]} { return $tap_net }
  if {[dict exists $::fde_gate_feeds [$tap getName]]} { return [dict get $::fde_gate_feeds [$tap getName]] }
  set parent [$tap_net getFirstOutput]
  if {$parent eq "NULL" || ![is_tree_cell [$parent getInst]]} {
    utl::error FLW 930 "gate feed: the branch buffer [$tap getName] has no tree buffer above it"
  }
  set parent [$parent getInst]
  set index [dict size $::fde_gate_feeds]
  set net [add_clock_net $block "clknet_gate_feed_$index"]
  lassign [$parent getLocation] x y
  add_buffer $block [[ord::get_db] findMaster $::env(FDE_GATE_FEED)] "clkbuf_gate_feed_$index" \
    [[input_pin $parent] getNet] $net $x $y
  dict set ::fde_gate_feeds [$tap getName] $net
  return $net
}
foreach key [dict keys $macros] {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set pins [dict get $macros $key]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
  set gate ""
  set tree_net $net_name
  if {[info exists ::fde_macro_gates] && [dict exists $::fde_macro_gates $net_name]} {
    lassign [dict get $::fde_macro_gates $net_name] gate_name tree_net
    set gate [$block findInst $gate_name]
  }
  set leaves [leaf_drivers $block [$block findNet $tree_net]]
  if {![llength $leaves]} {
    if {$gate ne ""} { [$gate findITerm CLK] connect [$block findNet $tree_net] }
    foreach pin_name $pins { [$inst findITerm $pin_name] connect [$block findNet $net_name] }
    continue
  }
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  # A leaf right under the root or a clock gate has no branch buffer: the feed then starts on
  # the leaf's own input net, one stage later.
  set tap $nearest
  set branch [[[input_pin $nearest] getNet] getFirstOutput]
  if {$branch ne "NULL" && [is_tree_cell [$branch getInst]]} { set tap [$branch getInst] }
  lassign [$tap getLocation] x y
  set index [dict size $feeds]
  if {$gate eq ""} {
    set feed_net [add_clock_net $block "clknet_sram_feed_$index"]
    add_buffer $block $sram_buffer "clkbuf_sram_feed_$index" [[input_pin $tap] getNet] $feed_net $x $y
  } else {
    set feed_net [$block findNet $net_name]
    [$gate findITerm CLK] connect [gate_source $block $tap]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }

  # The pins sit on the macro's edge: their buffers go just outside it, in the channel.
  set box [$inst getBBox]
  set pin_buffers {}
  foreach pin_name $pins {
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - [$sram_buffer getWidth] - round(1.0 * $dbu)}]
    } else {
      set x [expr {[$box xMax] + round(1.0 * $dbu)}]
    }
    set y [expr {min($pin_y, [$box yMax] - [$sram_buffer getHeight])}]
    set pin_net [add_clock_net $block "clknet_sram_$hung"]
    lappend pin_buffers [add_buffer $block $sram_buffer "clkbuf_sram_$hung" $feed_net $pin_net $x $y]
    $iterm connect $pin_net
    incr hung
  }
  dict set feeds $key [list $index $feed_net $pin_buffers {}]
}
puts "SRAM clock pins on the register tree: $hung buffered, [expr {[llength $::fde_sram_clocks] - $hung}] direct, [dict size $::fde_gate_feeds] gate feeds"
global_connect
detailed_placement

# CLOCK NET SLEW
# The tree builder aims its slew at the register pins alone, and can leave a branch net of ten
# or more leaf buffers on a BUFx4f. Drivers of nets that exceed 60 ps at some load on the
# placement estimate are sized up a step at a time, which keeps clock pins 20% under the
# production limit of 75 ps once the tree is frozen.
set clock_slew_aim 60.0
set tree_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set resized 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set slow_drivers {}
  foreach net [clock_nets $block] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set step [lsearch $tree_sizes [[[$driver getInst] getMaster] getName]]
    if {$step < 0 || $step == [llength $tree_sizes] - 1} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [late_slew $iterm] > $clock_slew_aim} {
        lappend slow_drivers [list [$driver getInst] [lindex $tree_sizes [expr {$step + 1}]]]
        break
      }
    }
  }
  if {![llength $slow_drivers]} break
  foreach entry $slow_drivers {
    lassign $entry inst master_name
    $inst swapMaster [[ord::get_db] findMaster $master_name]
  }
  incr resized [llength $slow_drivers]
}
puts "Clock buffers sized up for slew: $resized"
if {$resized} { detailed_placement }

# EARLY LEAVES
# Leaf groups of one tree can still lead the rest by one stage or a sized-up branch. Where a
# variant gives FDE_TREE_SPREAD (ps), each leaf buffer whose registers all arrive more than that
# ahead of the latest register gets a buffer on its input, one at a time, for as long as each
# brings its group later without passing the latest register.
# Tree buffers that drive registers, below one clock net, through buffers and clock gates.
proc register_leaves {block root} {
  set leaves {}
  set nets [list $root]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
        set output [output_pin $inst]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } elseif {[is_register $inst]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

proc leaf_latency {leaf} {
  set latest ""
  foreach iterm [[[output_pin $leaf] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} continue
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

if {[info exists ::env(FDE_TREE_SPREAD)]} {
  set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set padded_leaves 0
  set pad_index 0
  set finished {}
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set trials {}
    foreach clock [get_clocks *] {
      set leaves {}
      foreach port [get_property $clock sources] {
        foreach leaf [register_leaves $block [[$block findBTerm [get_full_name $port]] getNet]] {
          dict set leaves [$leaf getName] [leaf_latency $leaf]
        }
      }
      if {![dict size $leaves]} continue
      set latest [tcl::mathfunc::max {*}[dict values $leaves]]
      puts [format "Leaf latency, %s: %d leaves at %.1f to %.1f ps" [get_name $clock] [dict size $leaves] \
        [tcl::mathfunc::min {*}[dict values $leaves]] $latest]
      dict for {name latency} $leaves {
        if {[dict exists $finished $name] || $latency >= $latest - $::env(FDE_TREE_SPREAD)} continue
        set leaf [$block findInst $name]
        set input [input_pin $leaf]
        set source_net [$input getNet]
        set pad_net [add_clock_net $block "clknet_leaf_pad_$pad_index"]
        lassign [$leaf getLocation] x y
        set pad [add_buffer $block $pad_master "clkbuf_leaf_pad_$pad_index" $source_net $pad_net $x $y]
        incr pad_index
        $input disconnect
        $input connect $pad_net
        incr padded_leaves
        dict set trials $name [list $pad $latest]
      }
    }
    if {![dict size $trials]} break
    estimate_parasitics -placement
    dict for {name trial} $trials {
      lassign $trial pad latest
      set leaf [$block findInst $name]
      if {[leaf_latency $leaf] <= $latest} continue
      # past the latest register: the pad comes out and the leaf is left as it was
      set pad_net [[output_pin $pad] getNet]
      set input [input_pin $leaf]
      $input disconnect
      $input connect [[input_pin $pad] getNet]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      incr padded_leaves -1
      dict set finished $name 1
    }
  }
  puts "Leaf buffers padded: $padded_leaves"
  if {$padded_leaves} { detailed_placement }
}

# SRAM LATENCY
# Equal stages need not give equal latency, since macros and registers differ in load and wire.
# The tree plan lets the SRAM clock pins trail the registers by up to 40 ps and never lead them.
# A macro that comes early gets buffers one at a time ahead of its pin buffers, for as long as
# each brings it nearer the middle of that window, which leaves room either way for routing.
set sram_lag 40.0
estimate_parasitics -placement
set window_middle {}
foreach clock [get_clocks *] {
  set register_latency {}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
    lappend register_latency [get_property $pin arrival_max_rise]
  }
  if {[llength $register_latency]} {
    set low [tcl::mathfunc::min {*}$register_latency]
    set high [tcl::mathfunc::max {*}$register_latency]
    dict set window_middle [get_name $clock] [expr {($low + $high + $sram_lag) / 2.0}]
    dict set window_top [get_name $clock] [expr {$high + $sram_lag}]
  }
}

# LATE GATED MACROS
# A gate fed one level up stands as many stages from the root as a branch buffer, but the wire
# up a tall macro's channel can still put its pins past the window. Such a gate then takes its
# clock from the feed's own input net, one stage earlier, if that brings the macro nearer the
# window's middle; a feed left without loads goes.
set earlier 0
if {[dict size $::fde_gate_feeds]} {
  foreach key [dict keys $macros] {
    lassign $key inst_name net_name
    if {![info exists ::fde_macro_gates] || ![dict exists $::fde_macro_gates $net_name]} continue
    set pins [dict get $macros $key]
    set clock [lindex [get_property [get_pins $inst_name/[lindex $pins 0]] clocks] 0]
    if {$clock eq "" || ![dict exists $window_top [get_name $clock]]} continue
    set latency [macro_latency $inst_name $pins]
    if {$latency <= [dict get $window_top [get_name $clock]]} continue
    set gate [$block findInst [lindex [dict get $::fde_macro_gates $net_name] 0]]
    set gate_clock [$gate findITerm CLK]
    set feed_net [$gate_clock getNet]
    set feed [$feed_net getFirstOutput]
    if {$feed eq "NULL" || ![string match clkbuf_gate_feed_* [[$feed getInst] getName]]} continue
    set target [dict get $window_middle [get_name $clock]]
    $gate_clock disconnect
    $gate_clock connect [[input_pin [$feed getInst]] getNet]
    estimate_parasitics -placement
    set moved [macro_latency $inst_name $pins]
    puts [format "Late gated macro %s: %.1f ps, %.1f ps a stage earlier, window middle %.1f ps" $inst_name $latency $moved $target]
    if {abs($moved - $target) < abs($latency - $target)} {
      incr earlier
      continue
    }
    $gate_clock disconnect
    $gate_clock connect $feed_net
    estimate_parasitics -placement
  }
  dict for {tap feed_net} $::fde_gate_feeds {
    if {[llength [$feed_net getITerms]] > 1} continue
    set feed [[$feed_net getFirstOutput] getInst]
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $feed_net
  }
}
puts "Gated macros clocked a stage earlier: $earlier"

# A buffer that leaves its macro no nearer the middle is taken out again.
set padded 0
set done {}
for {set round 0} {$round < 6} {incr round} {
  set trials {}
  dict for {key feed} $feeds {
    if {[dict exists $done $key]} continue
    lassign $feed index feed_net pin_buffers pads
    set inst_name [lindex $key 0]
    set pins [dict get $macros $key]
    set clock [lindex [get_property [get_pins $inst_name/[lindex $pins 0]] clocks] 0]
    if {$clock eq "" || ![dict exists $window_middle [get_name $clock]]} continue
    set target [dict get $window_middle [get_name $clock]]
    set latency [macro_latency $inst_name $pins]
    if {$latency >= $target} continue
    set source_net [[input_pin [lindex $pin_buffers 0]] getNet]
    set pad_net [add_clock_net $block "clknet_sram_delay_${index}_[llength $pads]"]
    lassign [[lindex $pin_buffers 0] getLocation] x y
    lappend pads [add_buffer $block $sram_buffer "clkbuf_sram_delay_${index}_[llength $pads]" $source_net $pad_net $x $y]
    foreach buffer $pin_buffers {
      [input_pin $buffer] disconnect
      [input_pin $buffer] connect $pad_net
    }
    dict set feeds $key [list $index $feed_net $pin_buffers $pads]
    dict set trials $key [list $target [expr {$target - $latency}]]
  }
  if {![dict size $trials]} break
  estimate_parasitics -placement
  dict for {key trial} $trials {
    lassign $trial target before
    lassign [dict get $feeds $key] index feed_net pin_buffers pads
    if {abs([macro_latency [lindex $key 0] [dict get $macros $key]] - $target) < $before} {
      incr padded
      continue
    }
    set pad [lindex $pads end]
    set pad_net [[output_pin $pad] getNet]
    set source_net [[input_pin $pad] getNet]
    foreach buffer $pin_buffers {
      [input_pin $buffer] disconnect
      [input_pin $buffer] connect $source_net
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    dict set feeds $key [list $index $feed_net $pin_buffers [lrange $pads 0 end-1]]
    dict set done $key 1
  }
  estimate_parasitics -placement
}
puts "SRAM clock delay buffers: $padded"
if {$padded} { detailed_placement }

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which is known only now.
set ::clock_tree_built 1
source $::env(FDE_SDC)
set_propagated_clock [all_clocks]
# scan_en is freed, untimed, so that repair also pads the short shift paths into scan inputs.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# TREE REPORT
set tree_report $::env(REPORTS_DIR)/4_clock_tree.rpt
close [open $tree_report w]
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  report_clock_latency -scene $corner -digits 1 >> $tree_report
  report_clock_skew -scene $corner -digits 1 >> $tree_report
  report_clock_skew -hold -scene $corner -digits 1 >> $tree_report
  foreach entry $::fde_sram_clocks {
    lassign $entry inst_name pin_name
    report_arrival -scene $corner -digits 1 [get_pins $inst_name/$pin_name] >> $tree_report
  }
}

# PORT BUFFERS
# Setup repair takes out buffers, the one that a port meets first included, and no port may meet
# logic directly. The buffers on port nets are kept from here on.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "Port buffers kept: $port_buffers"

# REPAIR
repair_design_helper
repair_timing_helper

# SHIFT MODE
# Some hold and removal checks exist in scan shift alone: scan_in[15] is a pclk input there, and
# the reset inputs keep their removal checks. Hold is repaired once more under the shift
# constraints, and then the functional ones return. A later SDC adds to the one before, so the
# bounds on the resets that only one mode sets are taken off between them.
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
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
