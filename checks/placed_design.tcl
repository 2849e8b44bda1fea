# Placed-design check for CI: constraints that bind, legal macros, connected supplies
#
# How it was seen to fail: check-placed-fault gives the tile's placed database an SDC line that names a
# missing port, and unplaces one SRAM and disconnects one cell's ground pin in a copy of the cluster's.

foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_db $::env(DATABASE)

set misses 0
proc judge {name passed figure} {
    global misses
    if {$passed} {
        puts [format "PASS %-26s %s" $name $figure]
    } else {
        puts [format "FAIL %-26s %s" $name $figure]
        incr misses
    }
}

# Constraints
# A name that matches nothing is only a warning of the timer's, so the messages of reading the SDC are
# captured and any warning among them is a miss.
sta::redirect_string_begin
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
set messages [string trim [sta::redirect_string_end]]
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
if {$warnings} { puts $messages }
judge "constraints match" [expr {$warnings == 0}] "$warnings warnings"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup [string trim [sta::redirect_string_end]]
# The router notes tied inputs of a block's timing model (STA-3793). The tiles' rtr_rx_kind inputs are tied on
# purpose, since the router only ever delivers kind 0 to a PE, so that note is not a constraint problem.
set setup [string trim [join [lsearch -all -inline -not -regexp [split $setup "\n"] {STA-3793}] "\n"]]
# Spare flip-flops have their clock pins tied off until an ECO uses them, so they alone may be unclocked.
set lines [split $setup "\n"]
set spares [lsearch -all -inline -regexp $lines {^\s+spare_g[0-9]+_\S+/CLK$}]
if {[llength $spares]} {
    puts "[llength $spares] unclocked clock pins of spare flip-flops, tied off"
    set lines [lsearch -all -inline -not -regexp $lines {^\s+spare_g[0-9]+_\S+/CLK$}]
    set lines [lsearch -all -inline -not -regexp $lines "^Warning: There are [llength $spares] unclocked register/latch pins\\.$"]
    set setup [string trim [join $lines "\n"]]
}
if {$setup ne ""} { puts $setup }
judge "check_setup clean" [expr {$setup eq ""}] "[llength [split $setup \n]] lines"

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isPlaced]} { lappend illegal "[$inst getName] unplaced"; continue }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend illegal "[$inst getName] off the grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
judge "macros legal" [expr {![llength $illegal]}] "[llength $macros] macros [join $illegal {, }]"

# Supplies
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge "supply pins connected" [expr {![llength $floating]}] "[llength $floating] open [lrange $floating 0 4]"

if {$misses} {
    puts "placed design: FAIL, $misses checks missed"
    exit 1
}
puts "placed design: PASS"
