# LOGIC QUERIES
# A net's value is worked out from the Liberty functions of the cells that drive it, back to
# the nets whose values are given. A register, a macro, a port or more levels of logic on the
# way than value_depth (default eight) make the value unknown, which the caller takes as
# "depends on more".
if {![info exists ::value_depth]} { set ::value_depth 8 }

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc output_function {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::functions($key)]} {
    set port [lindex [get_lib_pins -quiet */$key] 0]
    set ::functions($key) [expr {$port eq "" ? "" : [$port function]}]
  }
  return $::functions($key)
}

proc combinational {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock]}
}

proc net_value {net {depth 0}} {
  set name [$net getName]
  if {[info exists ::known($name)]} { return $::known($name) }
  set out [driver $net]
  if {$out eq "" || $depth > $::value_depth || ![combinational [$out getInst]]} { error "unknown $name" }
  set function [output_function $out]
  if {$function eq ""} { error "no function for $name" }
  set expression [string map {* " && " + " || "} $function]
  foreach iterm [[$out getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set bit [net_value [$iterm getNet] [expr {$depth + 1}]]
    set expression [regsub -all "\\m[[$iterm getMTerm] getName]\\M" $expression $bit]
  }
  set ::known($name) [expr "($expression) ? 1 : 0"]
}

# Truth tables of nets over the given input nets, row by row with the first input as the most
# significant bit. A net that depends on anything else gets an empty table.
proc truth_tables {nets inputs} {
  set tables [dict create]
  foreach net $nets { dict set tables $net {} }
  set open $nets
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    array unset ::known
    set bit [llength $inputs]
    foreach input $inputs {
      incr bit -1
      set ::known([$input getName]) [expr {($row >> $bit) & 1}]
    }
    set still {}
    foreach net $open {
      if {[catch {net_value $net} value]} {
        dict set tables $net {}
      } else {
        dict lappend tables $net $value
        lappend still $net
      }
    }
    set open $still
  }
  array unset ::known
  return $tables
}

proc truth_table {net inputs} {
  dict get [truth_tables [list $net] $inputs] $net
}

proc find_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] { $inst getName }] $pattern]
  if {[llength $found] != 1} { error "expected one instance $pattern, found [llength $found]" }
  $::block findInst [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "[$inst getName] has no output"
}
