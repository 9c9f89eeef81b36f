set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer $::env(IO_PLACER_V)

# PORT ORDER
# West to east on the south edge, as along the baseband spine, with bits ascending.
set ports {
  pclk preset_n apb_addr apb_sel apb_enable apb_write apb_wdata apb_strb apb_prot
  apb_rdata apb_ready apb_slverr
  spec_valid spec_ready spec_data
  coef_valid coef_ready coef_data
  clk rst_n scan_en test_mode scan_in scan_out
  soft_valid soft_data
}
set pins {}
foreach port $ports {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend bits [list -1 $name]
    } elseif {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit] && $base eq $port} {
      lappend bits [list $bit $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 920 "port $port is missing from the netlist"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
  }
}
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
}
if {[llength $pins] != $signals} {
  utl::error FLW 921 "$signals ports in the netlist, [llength $pins] in the pin order"
}

# SPACING
# Pins spread evenly over the core's width, clear of the corners.
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set pitch [expr {($right - $left) / [llength $pins]}]
set index 0
foreach pin $pins {
  set x [expr {$left + ($index + 0.5) * $pitch}]
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -pin_size {0.024 0.6} -force_to_die_boundary
  incr index
}
puts [format "Pins: %d on the south edge, %.3f um apart" [llength $pins] $pitch]
