source [file join [file dirname [info script]] .. flow route_eco.tcl]
source [file join [file dirname [info script]] .. flow timing_eco.tcl]
