source [file join [file dirname [info script]] .. flow reset_tree.tcl]
source [file join [file dirname [info script]] .. flow pdn_check.tcl]
