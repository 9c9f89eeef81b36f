set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net in the netlist"
}

# SCAN FLOPS
# SI stays open until the chains are stitched after the first global placement. The reset
# synchronizer stages have an asynchronous clear and no scan twin, so they stay out of scan.
set replaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_[A-Z]+)$} $name -> size flavor]} continue
  set twin [$db findMaster SDFH$size$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "$name has no scan twin SDFH$size$flavor"
  }
  # swapMaster refuses masters with more pins, so the twin is a new instance of the same name.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr replaced
}

puts "Scan replace: $replaced flops"
