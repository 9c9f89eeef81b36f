proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# Reads the macros (components whose LEF class is BLOCK) with their status and place, and the
# shapes of each special net, one entry a shape.
proc layout {path} {
  if {[catch {open $path} file]} { fail "cannot read $path" }
  set macros [dict create]
  set shapes [dict create]
  set section ""
  set net ""
  while {[gets $file line] >= 0} {
    if {[regexp {^(COMPONENTS|SPECIALNETS) } $line -> section]} continue
    if {[regexp {^END (COMPONENTS|SPECIALNETS)} $line]} { set section ""; continue }
    if {$section eq "COMPONENTS"} {
      if {![string match "*- *" $line]} continue
      set words [lsearch -all -inline -not -exact [split $line " "] ""]
      if {![dict exists $::blocks [lindex $words 2]]} continue
      set at [lsearch -regexp $words {^(PLACED|FIXED|LOCKED|FIRM)$}]
      if {$at < 0} { fail "cannot read the macro line: [string trim $line]" }
      dict set macros [lindex $words 1] [list [lindex $words 2] {*}[lrange $words $at $at+5]]
    } elseif {$section eq "SPECIALNETS"} {
      if {[regexp {^\s*-\s+(\S+)} $line -> net]} continue
      set shape [regsub {^\s*\+?\s*(ROUTED|NEW)\s+} [string trim [string trimright $line { ;}]] {}]
      if {[regexp {^[A-Z][A-Za-z0-9_]*\s+\d+} $shape]} { dict lappend shapes $net $shape }
    }
  }
  close $file
  if {![dict size $macros]} { fail "no macros in $path" }
  if {![dict size $shapes]} { fail "no special wires in $path" }
  return [list $macros $shapes]
}

set blocks [dict create]
foreach lef $::env(UNCHANGED_LEFS) {
  if {[catch {open $lef} file]} { fail "cannot read $lef" }
  set macro ""
  while {[gets $file line] >= 0} {
    if {[string match "MACRO *" $line]} {
      set macro [lindex [split $line " "] 1]
    } elseif {$macro ne "" && [string match "*CLASS *" $line]} {
      if {[string match "*CLASS BLOCK*" $line]} { dict set blocks $macro 1 }
      set macro ""
    }
  }
  close $file
}

lassign [layout $::env(BASE_DEF)] base_macros base_shapes
lassign [layout $::env(ECO_DEF)] eco_macros eco_shapes

# MACROS
set macro_changes 0
dict for {name entry} $base_macros {
  if {![dict exists $eco_macros $name] || [dict get $eco_macros $name] ne $entry} {
    puts "Macro $name: base $entry, ECO [expr {[dict exists $eco_macros $name] ? [dict get $eco_macros $name] : {missing}}]"
    incr macro_changes
  }
}
incr macro_changes [expr {[dict size $eco_macros] - [dict size $base_macros]}]

# POWER GRID
# Each shape counts as often as it stands, so a shape drawn twice in one file and once in the
# other is a change too.
proc tally {shapes} {
  set count [dict create]
  foreach shape $shapes { dict incr count $shape }
  return $count
}
set grid_changes 0
set grid_shapes 0
foreach net [lsort -unique [concat [dict keys $base_shapes] [dict keys $eco_shapes]]] {
  set before [tally [expr {[dict exists $base_shapes $net] ? [dict get $base_shapes $net] : {}}]]
  set after [tally [expr {[dict exists $eco_shapes $net] ? [dict get $eco_shapes $net] : {}}]]
  set gone 0
  set new 0
  dict for {shape count} $before {
    incr grid_shapes $count
    set left [expr {[dict exists $after $shape] ? [dict get $after $shape] : 0}]
    if {$left < $count} { incr gone [expr {$count - $left}] }
  }
  dict for {shape count} $after {
    set had [expr {[dict exists $before $shape] ? [dict get $before $shape] : 0}]
    if {$had < $count} { incr new [expr {$count - $had}] }
  }
  if {$gone || $new} {
    puts "Grid $net: $gone shapes of the base missing, $new shapes added"
    incr grid_changes [expr {$gone + $new}]
  }
}

puts [format "FIGURE macros %d" [dict size $base_macros]]
puts [format "FIGURE macro_changes %d" $macro_changes]
puts [format "FIGURE grid_shapes %d" $grid_shapes]
puts [format "FIGURE grid_changes %d" $grid_changes]
if {$macro_changes || $grid_changes} {
  puts "MISS macros or power grid differ from the base"
  exit 1
}
puts "Macros and grid: pass"
