# Ahead of the first repair: the scan-enable and reset trees, then the spare groups
source [file join [file dirname [info script]] scan_enable.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] spares.tcl]
