proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# DEF WORDS
proc tokens {text} {
  return [regexp -all -inline {"[^"]*"|[()]|[^\s()]+} $text]
}

proc number {word} {
  if {![regexp {^-?[0-9]+$} $word]} { error "$word is not a whole number" }
  scan $word %d value
  return $value
}

proc points {words scale} {
  set values {}
  while {[llength $words]} {
    if {[lindex $words 0] ne "(" || [lindex $words 3] ne ")"} {
      error "cannot read the points [join $words]"
    }
    foreach word [lrange $words 1 2] { lappend values [expr {[number $word] * $scale}] }
    set words [lrange $words 4 end]
  }
  return $values
}

proc pair_text {values} {
  set text {}
  foreach {x y} $values { lappend text "( $x $y )" }
  return [join $text]
}

proc rectangle {values} {
  lassign $values x1 y1 x2 y2
  return [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
    [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

# PIN STATEMENTS
proc shape {keyword words scale} {
  set words [lassign $words layer]
  set options {}
  while {[lindex $words 0] in {MASK SPACING DESIGNRULEWIDTH}} {
    set words [lassign $words option value]
    set value [number $value]
    if {$option ne "MASK"} { set value [expr {$value * $scale}] }
    lappend options $option $value
  }
  set values [points $words $scale]
  switch $keyword {
    LAYER {
      if {[llength $values] != 4} { error "a LAYER shape needs two points" }
      set values [rectangle $values]
    }
    POLYGON {
      if {[llength $values] < 6} { error "a POLYGON needs three points or more" }
    }
    VIA {
      if {[llength $values] != 2} { error "a VIA needs one point" }
    }
  }
  return [join [list $keyword $layer {*}$options [pair_text $values]]]
}

# The net name and the antenna, sensitivity and net expression figures are read but not
# compared, because they do not change where the block fits.
proc pin {words scale} {
  if {[lindex $words 0] ne "-" || [llength $words] < 3 || [lindex $words end] ne ";"} {
    error "not a pin statement"
  }
  set name [lindex $words 1]
  set rest [lrange $words 2 end-1]
  if {[llength $rest] && [lindex $rest 0] ne "+"} { error "[lindex $rest 0] where + was expected" }
  set groups {}
  foreach word $rest {
    if {$word eq "+"} {
      lappend groups {}
    } else {
      lset groups end [linsert [lindex $groups end] end $word]
    }
  }

  set fields [dict create special {} direction {} use {}]
  set ports {}
  set shapes {}
  set place {}
  foreach group $groups {
    set values [lassign $group keyword]
    set count [llength $values]
    switch -regexp -- $keyword {
      {^NET$} - {^NETEXPR$} - {^SUPPLYSENSITIVITY$} - {^GROUNDSENSITIVITY$} {
        if {$count != 1} { error "$keyword takes one value" }
      }
      {^ANTENNA(PIN[A-Z]+|MODEL)$} {
        if {$count != 1 && !($count == 3 && [lindex $values 1] eq "LAYER")} {
          error "cannot read $keyword"
        }
      }
      {^SPECIAL$} {
        if {$count} { error "SPECIAL takes no value" }
        dict set fields special SPECIAL
      }
      {^DIRECTION$} {
        if {$count != 1 || $values ni {INPUT OUTPUT INOUT FEEDTHRU}} { error "cannot read DIRECTION" }
        dict set fields direction "DIRECTION $values"
      }
      {^USE$} {
        if {$count != 1 || $values ni {SIGNAL POWER GROUND CLOCK TIEOFF ANALOG SCAN RESET}} {
          error "cannot read USE"
        }
        dict set fields use "USE $values"
      }
      {^PORT$} {
        if {$count} { error "PORT takes no value" }
        if {[llength $shapes] || $place ne ""} { lappend ports [list [lsort $shapes] $place] }
        set shapes {}
        set place {}
      }
      {^(LAYER|POLYGON|VIA)$} {
        if {!$count} { error "$keyword without a layer" }
        lappend shapes [shape $keyword $values $scale]
      }
      {^(PLACED|FIXED|COVER)$} {
        if {$place ne ""} { error "a second placement in one port" }
        if {$count != 5 || [lindex $values 4] ni {N S E W FN FS FE FW}} { error "cannot read $keyword" }
        set place "at [pair_text [points [lrange $values 0 3] $scale]] [lindex $values 4]"
      }
      default {
        error "unknown keyword $keyword"
      }
    }
  }
  if {[llength $shapes] || $place ne ""} { lappend ports [list [lsort $shapes] $place] }
  dict set fields ports [lsort $ports]
  return [list $name $fields]
}

# FILES
# Reading stops at END PINS, which in a DEF follows UNITS and DIEAREA.
proc layout {path scale} {
  if {[catch {open $path} file]} { fail "cannot read $path" }
  set outline {}
  set pins [dict create]
  set declared -1
  set ended 0
  set statement {}
  set start 0
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set text [string trim [regsub {(^|\s)#.*$} $line {}]]
    if {$declared < 0} {
      if {[regexp {^DIEAREA\s+(.*);$} $text -> corners]} {
        if {[catch {points [tokens $corners] $scale} outline] || [llength $outline] < 4} {
          fail "cannot read the DIEAREA at line $number of $path: $text"
        }
        if {[llength $outline] == 4} { set outline [rectangle $outline] }
      } elseif {[regexp {^PINS\s+(\S+)\s*;$} $text -> declared]} {
        if {![regexp {^[0-9]+$} $declared]} {
          fail "cannot read the PINS count at line $number of $path: $text"
        }
      }
      continue
    }
    if {$text eq ""} continue
    if {[regexp {^END\s+PINS$} $text]} {
      set ended 1
      break
    }
    foreach word [tokens $text] {
      if {![llength $statement]} {
        set start $number
        set first $text
      }
      lappend statement $word
      if {$word ne ";"} continue
      if {[catch {pin $statement $scale} entry]} {
        set lines [expr {$start == $number ? "line $start" : "lines $start to $number"}]
        fail "cannot read the pin at $lines of $path ($entry): $first"
      }
      lassign $entry name fields
      if {[dict exists $pins $name]} { fail "pin $name stands twice in $path, line $start" }
      dict set pins $name $fields
      set statement {}
    }
  }
  close $file

  if {![llength $outline]} { fail "no DIEAREA ahead of the pins in $path" }
  if {$declared < 0} { fail "no PINS section in $path" }
  if {!$ended} { fail "the PINS section of $path ends without END PINS" }
  if {[llength $statement]} { fail "the pin at line $start of $path has no closing semicolon: $first" }
  if {![dict size $pins]} { fail "no pins in $path" }
  if {[dict size $pins] != $declared} {
    fail "$path declares $declared pins and holds [dict size $pins]"
  }
  return [list $outline $pins]
}

proc units {path} {
  if {[catch {open $path} file]} { fail "cannot read $path" }
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\S+)\s*;} $line -> units]} {
      close $file
      if {![regexp {^[1-9][0-9]*$} $units]} { fail "cannot read the units of $path: [string trim $line]" }
      return $units
    }
    if {[regexp {^\s*(DIEAREA|PINS|COMPONENTS)\s} $line]} break
  }
  close $file
  fail "no UNITS DISTANCE MICRONS ahead of the layout in $path"
}

# REPORT TEXT
proc unmatched {ports others} {
  foreach port $others {
    set at [lsearch -exact $ports $port]
    if {$at >= 0} { set ports [lreplace $ports $at $at] }
  }
  return $ports
}

proc describe {fields keys} {
  set text {}
  foreach key $keys {
    set value [dict get $fields $key]
    if {$key eq "ports"} {
      set ports {}
      foreach port $value {
        lassign $port shapes place
        if {$place eq ""} { set place unplaced }
        lappend ports [join [concat $shapes [list $place]]]
      }
      set value [join $ports " | "]
    }
    if {$value ne ""} { lappend text $value }
  }
  if {![llength $text]} { return none }
  return [join $text]
}

# INPUTS
foreach name {PINS_BASE_DEF PINS_CANDIDATE_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set base_path $::env(PINS_BASE_DEF)
set candidate_path $::env(PINS_CANDIDATE_DEF)

# UNITS
# Both layouts are compared at the least common multiple of their units, so every coordinate
# stays a whole number.
set base_units [units $base_path]
set candidate_units [units $candidate_path]
set divisor $base_units
set remainder $candidate_units
while {$remainder} {
  lassign [list $remainder [expr {$divisor % $remainder}]] divisor remainder
}
set common_units [expr {$base_units / $divisor * $candidate_units}]
if {$base_units != $candidate_units} {
  puts "Units: base $base_units, candidate $candidate_units per micron, compared at $common_units"
}

lassign [layout $base_path [expr {$common_units / $base_units}]] base_outline base_pins
lassign [layout $candidate_path [expr {$common_units / $candidate_units}]] candidate_outline candidate_pins

# OUTLINE
set outline_changes 0
if {$base_outline ne $candidate_outline} {
  puts "Outline: base [pair_text $base_outline], candidate [pair_text $candidate_outline]"
  set outline_changes 1
}

# PINS
set pin_changes 0
set listed 20
foreach name [lsort -dictionary -unique [concat [dict keys $base_pins] [dict keys $candidate_pins]]] {
  set keys {special direction use ports}
  if {![dict exists $candidate_pins $name]} {
    set before [describe [dict get $base_pins $name] $keys]
    set after missing
  } elseif {![dict exists $base_pins $name]} {
    set before missing
    set after [describe [dict get $candidate_pins $name] $keys]
  } else {
    set base_fields [dict get $base_pins $name]
    set candidate_fields [dict get $candidate_pins $name]
    set differing {}
    foreach key $keys {
      if {[dict get $base_fields $key] ne [dict get $candidate_fields $key]} { lappend differing $key }
    }
    if {![llength $differing]} continue
    set base_ports [dict get $base_fields ports]
    dict set base_fields ports [unmatched $base_ports [dict get $candidate_fields ports]]
    dict set candidate_fields ports [unmatched [dict get $candidate_fields ports] $base_ports]
    set before [describe $base_fields $differing]
    set after [describe $candidate_fields $differing]
  }
  incr pin_changes
  if {$pin_changes <= $listed} {
    puts "Pin $name: base $before, candidate $after"
  }
}
if {$pin_changes > $listed} {
  puts "[expr {$pin_changes - $listed}] more pins differ"
}

puts [format "FIGURE pins %d" [dict size $base_pins]]
puts [format "FIGURE pin_changes %d" $pin_changes]
puts [format "FIGURE outline_changes %d" $outline_changes]
if {$pin_changes || $outline_changes} {
  puts "MISS pins or outline differ from the released layout"
  exit 1
}
puts "Pins and outline: pass"
