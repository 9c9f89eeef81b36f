# GATED MACRO CLOCKS
# Where a macro's clock pin is driven by a clock gate of its own, the placer leaves that gate
# among the logic of its enable, and the tree builder would balance the gate's clock input with
# the registers: the pin then trails them by the gate's delay, and the stub to the pin breaks the
# transition limit. The base's tree set-up takes the macro clock pins off their nets; each gate
# that drove one of them alone then leaves the tree too, sized as a feed, and the tree's finish
# hangs it where the base hangs a macro's feed buffer (::fde_macro_gates).
source [file join [file dirname [info script]] cts_setup.tcl]

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(FDE_MACRO_GATE)]
if {$gate_master eq "NULL"} { error "gated macro clocks: no master $::env(FDE_MACRO_GATE)" }

set ::fde_macro_gates {}
foreach entry $::fde_sram_clocks {
  lassign $entry inst_name pin_name net_name
  if {[dict exists $::fde_macro_gates $net_name]} continue
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set gate [$driver getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} { incr loads }
  }
  if {$loads != 0} continue
  set clock_pin [$gate findITerm CLK]
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} { error "gated macro clocks: [$gate getName] has no clock" }
  dict set ::fde_macro_gates $net_name [list [$gate getName] [$clock_net getName]]
  $clock_pin disconnect
  $gate swapMaster $gate_master
}
puts "Gated macro clocks: [dict size $::fde_macro_gates] gates off the tree, hung as feeds after it"
