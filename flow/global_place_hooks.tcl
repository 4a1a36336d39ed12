source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] spares.tcl]
