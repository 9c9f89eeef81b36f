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

# NETLIST
if {[catch {
  foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
  read_verilog $::env(CHECK_NETLIST)
  link_design fde
} message]} {
  puts "FAIL the netlist could not be linked: $message"
  exit 1
}
pass "netlist links: [llength [get_cells *]] cells, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

# PARASITICS
# Every driver whose net has a load must be annotated. A driver without loads has no wire.
if {[catch { read_spef $::env(CHECK_SPEF) } message]} {
  puts "FAIL the SPEF could not be read: $message"
  exit 1
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set counts {}
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    dict set counts $section $count
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    fault "the annotation report names $name, which has no net in the netlist"
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$section eq "partial" || $loads} { lappend missing $name }
}
if {[dict size $counts] != 2} {
  fault "the annotation report could not be read"
} elseif {[llength $missing]} {
  fault "[llength $missing] loaded nets lack parasitics, such as [lrange $missing 0 4]"
} else {
  pass "SPEF covers every loaded net ([dict get $counts unannotated] drivers have no load)"
}

# CONSTRAINTS
# The constraints must read without a warning and time both clocks.
if {[catch { with_output_to_variable messages { read_sdc $::env(CHECK_SDC) } } message]} {
  puts "FAIL the constraints could not be read: $message"
  exit 1
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {(?i)warning|error}]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {[llength $warnings]} {
  fault "[llength $warnings] warnings from the constraints, such as [lindex $warnings 0]"
} elseif {$clocks ne {clk pclk}} {
  fault "the constraints define the clocks {$clocks}, not {clk pclk}"
} else {
  set periods [lmap clock [all_clocks] { format "%s %.1f ps" [get_name $clock] [get_property $clock period] }]
  pass "constraints read cleanly, clocks [join $periods {, }]"
}

# Figures to compare with sign-off, not judged here
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set untimed 0
regexp {There are (\d+) unconstrained endpoints} $unconstrained -> untimed
puts [format "FIGURE setup %.1f ps, hold %.1f ps, %d endpoints untimed" [worst_slack -max] [worst_slack -min] $untimed]

if {$faults} {
  puts "Netlist, parasitics and constraints: $faults faults"
  exit 1
}
puts "HANDOFF CHECK PASS netlist, parasitics and constraints"
