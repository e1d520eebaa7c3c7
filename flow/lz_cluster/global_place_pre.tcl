source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] fences.tcl]
