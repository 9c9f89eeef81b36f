proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# LEF classes
# Fill and decaps (CORE SPACER) are placed anew by the ECO and are not counted. Taps and macros
# count as moves but not as placed cells, as in sign-off's placed_cells.
set classes [dict create]
foreach lef $::env(MOVED_LEFS) {
  if {[catch {open $lef} file]} { fail "cannot read $lef" }
  set macro ""
  while {[gets $file line] >= 0} {
    if {[string match "MACRO *" $line]} {
      set macro [lindex [split $line " "] 1]
    } elseif {$macro ne "" && [string match "*CLASS *" $line]} {
      dict set classes $macro [string trim [string range $line [expr {[string first CLASS $line] + 6}] end] " ;"]
      set macro ""
    }
  }
  close $file
}

proc components {path} {
  if {[catch {open $path} file]} { fail "cannot read $path" }
  set cells [dict create]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$inside} continue
    if {![string match "*- *" $line]} continue
    set words [lsearch -all -inline -not -exact [split $line " "] ""]
    set at [lsearch -regexp $words {^(PLACED|FIXED|LOCKED|FIRM|COVER)$}]
    if {[lindex $words 0] ne "-" || $at < 0 || [lindex $words $at+1] ne "(" || [lindex $words $at+4] ne ")"} {
      fail "cannot read the component line: [string trim $line]"
    }
    dict set cells [lindex $words 1] [list [lindex $words 2] {*}[lrange $words $at+2 $at+3] [lindex $words $at+5]]
  }
  close $file
  if {![dict size $cells]} { fail "no placed components in $path" }
  return $cells
}

set base [components $::env(BASE_DEF)]
set eco [components $::env(ECO_DEF)]

# COUNTS
set placed 0
set moved 0
set removed 0
set listed {}
dict for {name entry} $base {
  lassign $entry master x y orient
  if {![dict exists $classes $master]} { fail "no LEF class for $master" }
  set class [dict get $classes $master]
  if {$class eq "CORE SPACER"} continue
  if {$class ni {BLOCK {CORE WELLTAP}}} { incr placed }
  if {![dict exists $eco $name]} {
    incr removed
    lappend listed "removed $name ($master)"
  } elseif {[lrange [dict get $eco $name] 1 3] ne [list $x $y $orient]} {
    incr moved
    lappend listed "moved $name ($master) from $x $y $orient to [lrange [dict get $eco $name] 1 3]"
  }
}
set share [expr {100.0 * ($moved + $removed) / $placed}]
foreach line [lrange $listed 0 19] { puts $line }
puts [format "FIGURE placed_cells %d" $placed]
puts [format "FIGURE cells_moved %d" $moved]
puts [format "FIGURE cells_removed %d" $removed]
puts [format "FIGURE moved_pct %.3f" $share]
if {$share > $::env(MOVED_MAX_PCT)} {
  puts [format "MISS %.3f%% of the placed cells moved or removed, target at most %s%%" $share $::env(MOVED_MAX_PCT)]
  exit 1
}
puts "Moved cells: pass"
