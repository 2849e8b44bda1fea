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
# scan_en's, and the trunks for speed.
set inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set loads {}
foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}
# As many leaves as eight loads each need, rather than the next power of two
set leaf_count [expr {([llength $loads] + 7) / 8}]
set leaves [tree_level [tree_pin_items $loads] $inverters 8 $leaf_count 300 75.0 reset_leaf]
set branches [tree_level $leaves $inverters 8 1 600 75.0 reset_branch]
tree_level $branches $buffers 8 1 1000 12.0 reset_trunk

global_connect

# Keep the tree
set tree [tree_buffers $reset_net]
foreach inst $tree {
    $inst setDoNotTouch 1
    [tree_output_net $inst] setDoNotTouch 1
}
set histogram {}
foreach entry [tree_depths $reset_net {sg13g2_buf_* sg13g2_inv_*}] { dict incr histogram [lindex $entry 1] }
puts "Reset tree: [llength $tree] buffers and inverters, loads by cell levels from the register: $histogram"
if {[llength [dict keys $histogram]] != 1} { error "reset tree: loads at uneven levels ($histogram)" }
