# Tile spare groups on a grid over the core
source [file join [file dirname [info script]] .. common spares.tcl]

spare_insert [list core $::env(SPARE_GRID) [spare_cell_points]]
