source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] bank_outputs.tcl]
