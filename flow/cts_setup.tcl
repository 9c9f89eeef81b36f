# CLOCK WIRES
# The platform estimates clock wires at a thin layer's resistance. The tree is routed on M4 and
# M5, so it is built against theirs.
set_wire_rc -clock -layers {M4 M5}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers. Their clock pins leave the net for the build and hang on the register tree after it.
set block [ord::get_db_block]
set ::fde_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::fde_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins off the tree: [llength $::fde_sram_clocks]"

# TREE SLEW
# The tree builder aims its slew at the register pins alone, and the finish step then sizes up
# any tree driver whose net passes 60 ps, which makes the leaves below it early. Where a variant
# gives FDE_TREE_CLOCK_SLEW (ps), the builder meets that limit on every clock net itself.
if {[info exists ::env(FDE_TREE_CLOCK_SLEW)]} {
  set_max_transition -clock_path $::env(FDE_TREE_CLOCK_SLEW) [all_clocks]
}
