set hooks [file dirname [info script]]
source [file join $hooks .. square port_registers.tcl]
source [file join $hooks .. square port_buffers.tcl]
source [file join $hooks drivers.tcl]
