# OUTPUT PORT BUFFERS
# Where the port-register step set an output's gate beside its pin, the gate drives the pin
# itself, and once repair has sized it up no slew buffer comes between them either. Sign-off
# wants a buffer between logic and every port, so each output that logic drives gets one beside
# its pin, kept from later repair and recovery by dont_touch.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(FDE_PORT_BUFFER)]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  if {[$master isSequential] || [string match BUF* [$master getName]]} continue
  # The port keeps its net, whose name can be the port's own: the driver and every other pin move
  # to a new net before the buffer. A port moved to a new net beside an old net of its name read
  # as a loop around the buffer in sign-off's gate-level run.
  set name "output_port_$added"
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set inner_net [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm Y] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {[[$block getCoreArea] xMin] + [$block getDbUnitsPerMicron]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  incr added
}
global_connect
puts "Output port buffers: $added"
