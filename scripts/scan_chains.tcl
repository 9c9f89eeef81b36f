foreach lef $::env(SCAN_LEFS) { read_lef $lef }
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# A buffer or inverter: one input, one output, no state. Repair also uses the kit's clock
# inverters (CKINVDC) on data nets, so every master with INV in its name inverts.
proc single_stage {master} {
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# Scan inputs and scan outputs fed by a net, through buffers and inverters, each with the
# number of inverters on the way.
proc scan_loads {net inversions} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend loads [list $bterm $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list $inst $inversions]
    } elseif {[single_stage [$inst getMaster]]} {
      set inverts [string match *INV* [[$inst getMaster] getName]]
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} { lappend loads {*}[scan_loads $output [expr {$inversions + $inverts}]] }
    }
  }
  return $loads
}

# CHAINS
# Each chain is followed from its scan input to its scan output. A flop inverts (QN), and so
# does every inverter on the way.
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
if {!$chains} {
  puts "FAIL no scan_in ports"
  exit 1
}
set lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set inversions 0
  while 1 {
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net 0]}]
    if {[llength $loads] != 1 || $length > 100000} {
      puts "FAIL chain $chain breaks after $length flops: [llength $loads] scan loads"
      exit 1
    }
    lassign [lindex $loads 0] load more
    incr inversions $more
    if {$load eq $output} break
    if {[$load getObjectType] eq "dbBTerm"} {
      puts "FAIL chain $chain ends at [$load getName] after $length flops"
      exit 1
    }
    incr length
    incr inversions
    set net [[$load findITerm QN] getNet]
  }
  puts "Scan chain $chain: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
  lappend lines "$length [expr {$inversions % 2}]"
}

set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file [join $lines \n]
close $file
