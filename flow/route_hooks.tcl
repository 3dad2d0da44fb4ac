source [file join [file dirname [info script]] route_eco.tcl]
source [file join [file dirname [info script]] timing_eco.tcl]
