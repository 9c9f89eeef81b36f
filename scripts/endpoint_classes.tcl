proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# DESIGN
foreach lef $::env(CLASS_LEFS) { read_lef $lef }
foreach library $::env(CLASS_LIBS) { read_liberty $library }
read_def $::env(CLASS_DEF)
if {$::env(CLASS_SPEF) eq "placement"} {
  source $::env(CLASS_SDC)
  source $::env(CLASS_RC)
  estimate_parasitics -placement
} else {
  # A routed layout has its tree, so the port budgets follow it.
  set ::clock_tree_built 1
  source $::env(CLASS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CLASS_SPEF)
}
set count $::env(CLASS_COUNT)
set block [ord::get_db_block]

# UNITS
# The first pattern that an instance name matches gives its unit and, inside a transform,
# the part of the pipeline.
set units {
  u_mul_array.*            {multiply array}    {complex multiplier}
  u_?xform.g_twiddle*      {transform}         {twiddle multiplier}
  u_?xform.g_butterfly*    {transform}         {butterfly}
  u_?xform.g_rotation*     {transform}         {W8 rotation}
  u_?xform.w8_*            {transform}         {W8 rotation}
  u_?xform.g_short_line*   {transform}         {short delay line}
  u_?xform.line*           {transform}         {delay-line macro port}
  u_?xform.*               {transform}         {transform control}
  u_spec_buf.*             {spectrum buffer}   {buffer logic}
  u_coef_store.*           {coefficient store} {store logic}
  u_slicer.*               {slicer}            {slicer logic}
  u_dec_store.*            {decision store}    {store logic}
  u_remod.*                {remodulator}       {remodulator logic}
  u_seq.*                  {sequencer}         {control}
  u_regs.*                 {registers}         {control}
  *                        {top level}         {control}
}

proc unit_of {name} {
  foreach {pattern unit part} $::units {
    if {[string match $pattern $name]} { return [list $unit $part] }
  }
}

proc is_port {pin} {
  expr {[get_property $pin is_port]}
}

proc is_macro_pin {pin} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# WORST ENDPOINTS
# One path an endpoint, the worst of each, over every path group.
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} { fail "no timed endpoints" }
set rows {}
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  if {$slack eq "INF"} continue
  lappend rows [list $slack $start $end]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]

# CLASSES
# A path from a macro's output is an SRAM read, into a macro's input an SRAM write, and paths
# to or from a port are the port's, whatever unit lies behind it.
set classes [dict create]
set listing [open $::env(CLASS_LIST) w]
foreach row $rows {
  lassign $row slack start end
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[is_port $end]} {
    set class [list ports {output port}]
  } elseif {[is_port $start]} {
    set class [list ports {input port}]
  } elseif {[is_macro_pin $start]} {
    set class [list [lindex [unit_of $end_name] 0] {SRAM read}]
  } elseif {[is_macro_pin $end]} {
    set class [list [lindex [unit_of $end_name] 0] {SRAM write}]
  } else {
    set class [unit_of $end_name]
  }
  set key [join $class " / "]
  if {![dict exists $classes $key]} { dict set classes $key [list 0 $slack] }
  lassign [dict get $classes $key] members worst
  dict set classes $key [list [expr {$members + 1}] [expr {min($worst, $slack)}]]
  puts $listing [format "%8.1f  %-40s  %s -> %s" $slack $key $start_name $end_name]
}
close $listing

# REPORT
puts [format "Endpoint classes: the %d worst setup endpoints of %s at %s" [llength $rows] \
  [file tail $::env(CLASS_DEF)] [file tail $::env(CLASS_SDC)]]
foreach key [lsort [dict keys $classes]] {
  lassign [dict get $classes $key] members worst
  lappend summary [list $worst $members $key]
}
foreach entry [lsort -real -index 0 $summary] {
  lassign $entry worst members key
  puts [format "CLASS %-45s %4d endpoints, worst %7.1f ps" $key $members $worst]
}
puts [format "FIGURE worst_slack_ps %.1f" [lindex $rows 0 0]]
puts [format "FIGURE endpoints_listed %d" [llength $rows]]
set failing 0
foreach row $rows {
  if {[lindex $row 0] < 0} { incr failing }
}
puts [format "FIGURE endpoints_failing %d" $failing]
