# Tile scan-enable tree, built from its plan ahead of the first repair
# Global placement's timing repair strings scan_en's thousand loads through a chain of small buffers. They are
# taken out, and the loads hang from a tree of at most eight loads a net, sized by level.
source [file join [file dirname [info script]] .. common tree.tcl]

set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
puts "Scan enable: [tree_flatten $enable_net] buffers and inverters taken out"

# Loads, one level a step
# scan_en changes only between shift and capture, so its leaves and branches are small inverters with slow
# edges, at 75 fF per unit of drive, and only the trunks are sized for speed. A leaf then drives edges of about
# 0.4 ns at the slow corner, within the flow's 0.75 ns. Two inverter levels keep the sense and take a third less
# area than buffers.
set trunks [tree_slow_signal $enable_net scan_en]

# Root at the pin
set dbu [$block getDbUnitsPerMicron]
set pin [[$block findBTerm scan_en] getBBox]
set core [$block getCoreArea]
set root_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
set root_y [expr {max([$pin yMax], [$core yMin]) / double($dbu) + 10.0}]
set root [tree_level [lmap item $trunks { lreplace $item 1 2 $root_x $root_y }] {sg13g2_buf_16} 8 1 100000 12.0 scan_en_root]

# Supplies of the new cells
global_connect

# Keep the tree
# Its nets are held too: the repair after global routing otherwise split 89 of the leaves' nets again, so
# that pins sat up to seven cells from the port.
tree_hold $enable_net "Scan enable"
