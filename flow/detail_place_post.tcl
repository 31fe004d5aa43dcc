# Detailed placement completion
source [file join [file dirname [info script]] cap_slvt.tcl]
source [file join [file dirname [info script]] spares.tcl]
