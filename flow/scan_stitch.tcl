set block [ord::get_db_block]
set chains $::env(FDE_SCAN_CHAINS)

# CLOCK DOMAINS
# Scan flops reached from each clock port through buffers, inverters and clock gates.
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
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
        continue
      }
      set gate [string match ICG* $master]
      if {!$gate && ([[$inst getMaster] isBlock] || [[$inst getMaster] isSequential])} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $flops
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Serpentine through one strip: north on its western half, back south on its eastern half.
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[location $flop] }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

proc first_stage {inst} {
  string match *first_stage* [$inst getName]
}

# A chain that ended on a synchronizer's first stage would put a metastable value on its scan
# output, so the nearest other flop is moved behind it.
proc settle_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $order $index]]} break
  }
  if {$index < 0} {
    utl::error FLW 930 "a chain holds only synchronizer first stages"
  }
  set flop [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $flop]]
}

set clk_flops [clock_sinks $block clk]
set pclk_flops [clock_sinks $block pclk]
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr all_flops }
}
if {[llength $clk_flops] + [llength $pclk_flops] != $all_flops} {
  utl::error FLW 931 "$all_flops scan flops, [llength $clk_flops] on clk and [llength $pclk_flops] on pclk"
}

# CHAIN ORDER
# 15 balanced chains in strips of clk flops from west to east, and one chain of pclk flops.
set clk_chains [expr {$chains - 1}]
set by_x [lmap entry [lsort -integer -index 1 [lmap flop $clk_flops { list $flop {*}[location $flop] }]] { lindex $entry 0 }]
set orders {}
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set end [expr {(([llength $by_x]) * ($chain + 1)) / $clk_chains}]
  lappend orders [settle_end [strip_order [lrange $by_x $start [expr {$end - 1}]]]]
  set start $end
}
lappend orders [settle_end [strip_order $pclk_flops]]

# STITCHING
# The scan flop has only QN, so each link inverts.
set scan_enable [$block findNet scan_en]
set chain 0
foreach order $orders {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$flop getId]"]
      [$flop findITerm QN] connect $net
    }
  }

  # The scan output was tied low until now: its tie cell goes.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output getNet]
  $output disconnect
  $output connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "Scan chain $chain: [llength $order] flops"
  incr chain
}
