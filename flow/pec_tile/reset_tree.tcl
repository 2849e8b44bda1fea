# Tile reset tree, built from the local reset register ahead of the first repair
# Global placement's timing repair hangs the register's 1,800 reset pins on buffers up to 15 levels deep. They
# are taken out, and the pins hang from two inverter levels of at most eight loads a net and a buffer trunk,
# which is shallower and takes about a third less area.
source [file join [file dirname [info script]] .. common tree.tcl]

set block [ord::get_db_block]
set reset_net [$block findNet local_rst_n]
if {$reset_net eq "NULL"} { error "reset tree: no net local_rst_n" }
puts "Reset tree: [tree_flatten $reset_net] buffers and inverters taken out"

# Loads, one level a step
# The reset is released a whole cycle after its register's clock edge, so leaves and branches are sized like
# scan_en's, and the trunks for speed. The register drives the trunks itself.
tree_slow_signal $reset_net reset
global_connect

# Keep the tree
tree_hold $reset_net "Reset tree"
