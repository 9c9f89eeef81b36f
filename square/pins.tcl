set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer $::env(IO_PLACER_H)

# PORT ORDER
# North to south on the west edge, with bits ascending: each group faces the macros or logic
# that its bus serves (spectra the spectrum buffers in the north-west, coefficients the stores
# east of them, the clock the middle of the edge, soft symbols and APB the south half). The
# handshakes of spectra and coefficients, which reach the sequencer and the reset gating without
# a register, close their groups toward the clock and reset pins in the middle.
set ports {
  spec_data spec_valid spec_ready
  coef_data coef_valid coef_ready
  clk rst_n scan_en test_mode scan_in scan_out
  soft_valid soft_data
  pclk preset_n apb_addr apb_sel apb_enable apb_write apb_wdata apb_strb apb_prot
  apb_rdata apb_ready apb_slverr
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
# Pins spread evenly over the core's height, clear of the corners.
set core [$block getCoreArea]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set pitch [expr {($top - $bottom) / [llength $pins]}]
set index 0
foreach pin $pins {
  set y [expr {$top - ($index + 0.5) * $pitch}]
  place_pin -pin_name $pin -layer $layer -location [list 0 $y] -pin_size {0.6 0.024} -force_to_die_boundary
  incr index
}
puts [format "Pins: %d on the west edge, %.3f um apart" [llength $pins] $pitch]
