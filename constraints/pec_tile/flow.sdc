# pec_tile, layout flow

# The functional constraints with scan_en left free. Placement then gives scan_en its own buffer tree, and hold
# repair sees the shift paths into every scan input. Sign-off's modes hold scan_en by case analysis.
# The flow copies this file into its results folder, so the functional file is found through TILE_CONSTRAINTS.
source [file join $::env(TILE_CONSTRAINTS) func.sdc]
unset_case_analysis [get_ports scan_en]

# Scan enable
# scan_en changes only between cycles of the tester's 40 ns shift clock, so its tree gets five core periods
# to settle instead of the 1.5 ns of a functional port. Hold stays at the launching edge.
set_multicycle_path 5 -setup -from [get_ports scan_en]
set_multicycle_path 4 -hold -from [get_ports scan_en]

# Data edges
# Repair keeps every edge within a tenth of the cycle, so that no small gate is left driving a long wire,
# where the edge and its delay grow fastest with the capacitance that the estimates miss.
set_max_transition 0.75 [current_design]
