source [file join [file dirname [info script]] .. flow test_inputs.tcl]

# PORT REGISTERS AT THE PINS
# Global placement draws the input registers of the data ports toward the logic they feed, up to
# 220 um from their pins on the west edge, which puts that wire on the port budget. Each data
# input's register, and each soft symbol output's register with its reset gate, is set down
# beside its pin before design repair, after the buffers and inverters that placement had strung
# toward the old place are taken out. Detailed placement legalizes them there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_single_stage {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  regexp {^(BUF|INV)} [$master getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc signal_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

# Buffers and inverters from an input port's net forward, until a net with other loads.
proc input_chain {net} {
  set chain {}
  while 1 {
    set loads [signal_loads $net]
    if {[llength $loads] != 1 || ![is_single_stage [[lindex $loads 0] getInst]]} { return [list $chain $net] }
    set cell [[lindex $loads 0] getInst]
    lappend chain $cell
    set net [[$cell getFirstOutput] getNet]
  }
}

# Buffers and inverters from an output port's net back to its driver, each net with one load.
proc output_chain {net} {
  set chain {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_single_stage [$driver getInst]]} { return [list $chain $net] }
    if {[llength [signal_loads $net]] + [llength [$net getBTerms]] != 1} { return [list $chain $net] }
    set cell [$driver getInst]
    lappend chain $cell
    set net [[input_of $cell] getNet]
  }
}

proc inverters {chain} {
  llength [lmap cell $chain { expr {[is_inverter $cell] ? $cell : [continue]} }]
}

set core [$block getCoreArea]
set removed 0
set moves {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(spec_data|coef_data|soft_data|soft_valid)(\[[0-9]+\])?$} $name]} continue
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    lassign [input_chain $net] chain last
    set loads [signal_loads $last]
    if {[llength $loads] == 1 && [is_flop [[lindex $loads 0] getInst]] && [inverters $chain] % 2 == 0} {
      set flop_input [lindex $loads 0]
      lappend cells [$flop_input getInst]
      # the register's input moves onto the port's own net
      if {[llength $chain]} {
        $flop_input disconnect
        $flop_input connect $net
      }
    }
  } else {
    # The output register, or the gate that follows it and the register behind the gate.
    lassign [output_chain $net] chain last
    set driver [[$last getFirstOutput] getInst]
    if {[inverters $chain] % 2 == 0} {
      if {[is_flop $driver]} {
        lappend cells $driver
      } else {
        # back from each input of the gate through single-load buffers and inverters to a flop
        foreach iterm [$driver getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          lassign [output_chain [$iterm getNet]] stages source_net
          set source [$source_net getFirstOutput]
          # the flop's output may also feed the next scan input
          set logic_loads [lmap load [signal_loads $source_net] { expr {[[$load getMTerm] getName] eq "SI" ? [continue] : $load} }]
          if {$source ne "NULL" && [is_flop [$source getInst]] && [llength $logic_loads] == 1} {
            lappend cells $driver {*}$stages [$source getInst]
          }
        }
      }
      # the port moves onto the driver's own net
      if {[llength $cells] && [llength $chain]} {
        $bterm disconnect
        $bterm connect $last
      }
    }
  }
  if {![llength $cells]} {
    puts "Port registers: $name has no register of its own, left in place"
    continue
  }
  # the chain that placement strung toward the old place is left without loads and goes
  set nets {}
  foreach cell $chain {
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend nets [$iterm getNet] }
    }
  }
  foreach cell $chain {
    odb::dbInst_destroy $cell
    incr removed
  }
  foreach chain_net [lsort -unique $nets] {
    if {![llength [$chain_net getITerms]] && ![llength [$chain_net getBTerms]]} { odb::dbNet_destroy $chain_net }
  }
  lappend moves [list $pin_y $cells]
}

# Cells stand in four columns a few microns inside the west edge, each at its pin's height.
set index 0
foreach move $moves {
  lassign $move pin_y cells
  foreach inst $cells {
    set x [expr {[$core xMin] + round((1.0 + ($index % 4) * 2.2) * $dbu)}]
    $inst setLocation $x [expr {int($pin_y)}]
    incr index
  }
}
puts "Port registers: [llength $moves] ports, $index cells set beside their pins, $removed placement buffers and inverters taken out"
