set hooks [file dirname [info script]]
source [file join $hooks port_registers.tcl]
source [file join $hooks port_buffers.tcl]
