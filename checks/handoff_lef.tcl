# The cluster's abstract against the floorplan
# Environment: LEF, MACRO

# Edges of each port group: W, S, E and N are the outer edges, NOTCH_X and NOTCH_Y the notch's two inner
# edges (the one at x = notch and the one at y = notch).
set edges {
    link_*    {NOTCH_X NOTCH_Y}
    s_axis_*  W
    m_axis_*  W
    s_axil_*  S
    clk       S
    cfg_clk   S
    rst_n     S
    cfg_rst_n S
    scan_*    S
}
set notch_share 0.3
set supply_layer TopMetal1
set chip_layer TopMetal2
set epsilon 0.001

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# Reading
set file [open $::env(LEF)]
set text [read $file]
close $file
set start [string first "MACRO $::env(MACRO)\n" $text]
set end [string first "END $::env(MACRO)\n" $text]
if {$start < 0 || $end < 0} {
    puts "FAIL no macro $::env(MACRO) in $::env(LEF)"
    exit 1
}
set macro [string range $text $start $end]
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $macro -> width height]} {
    puts "FAIL $::env(MACRO) has no SIZE"
    exit 1
}

# Sections of the macro: the body of each PIN, and of OBS
set pins {}
set obstruction_body ""
set section ""
foreach line [split $macro "\n"] {
    set words [string trim $line]
    if {$section eq ""} {
        if {[regexp {^PIN\s+(\S+)} $words -> name]} {
            set section $name
            dict set pins $name ""
        } elseif {$words eq "OBS"} {
            set section OBS
        }
    } elseif {$section eq "OBS" && $words eq "END"} {
        set section ""
    } elseif {$section ne "OBS" && $words eq "END $section"} {
        set section ""
    } elseif {$section eq "OBS"} {
        append obstruction_body $line "\n"
    } else {
        dict append pins $section $line "\n"
    }
}

# Shapes of a PIN or OBS body: {layer kind coordinates}
proc shapes {body} {
    set found {}
    set layer ""
    set words [regexp -all -inline {\S+} [string map {";" " ; "} $body]]
    for {set index 0} {$index < [llength $words]} {incr index} {
        switch -- [lindex $words $index] {
            LAYER { set layer [lindex $words [incr index]] }
            RECT - POLYGON {
                set kind [lindex $words $index]
                set end [lsearch -start $index $words ";"]
                lappend found [list $layer $kind [lrange $words $index+1 $end-1]]
                set index $end
            }
        }
    }
    return $found
}

# Area of a polygon clipped to the rectangle {x1 y1 x2 y2}, by clipping against each side in turn
proc clipped_area {points box} {
    lassign $box left bottom right top
    foreach {axis bound keep} [list 0 $left >= 1 $bottom >= 0 $right <= 1 $top <=] {
        set clipped {}
        set count [expr {[llength $points] / 2}]
        for {set index 0} {$index < $count} {incr index} {
            set current [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]]
            set next [lrange $points [expr {2 * (($index + 1) % $count)}] [expr {2 * (($index + 1) % $count) + 1}]]
            set inside_current [expr "[lindex $current $axis] $keep $bound"]
            set inside_next [expr "[lindex $next $axis] $keep $bound"]
            if {$inside_current} { lappend clipped {*}$current }
            if {$inside_current != $inside_next} {
                set share [expr {($bound - [lindex $current $axis]) / double([lindex $next $axis] - [lindex $current $axis])}]
                set point {}
                foreach coordinate {0 1} {
                    lappend point [expr {[lindex $current $coordinate] + $share * ([lindex $next $coordinate] - [lindex $current $coordinate])}]
                }
                lappend clipped {*}$point
            }
        }
        set points $clipped
        if {![llength $points]} { return 0.0 }
    }
    set area 0.0
    set count [expr {[llength $points] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]] x1 y1
        lassign [lrange $points [expr {2 * (($index + 1) % $count)}] [expr {2 * (($index + 1) % $count) + 1}]] x2 y2
        set area [expr {$area + $x1 * $y2 - $x2 * $y1}]
    }
    return [expr {abs($area) / 2}]
}

proc polygon_of {kind coordinates} {
    if {$kind eq "POLYGON"} { return $coordinates }
    lassign $coordinates x1 y1 x2 y2
    return [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2]
}

# Outline
# The OVERLAP polygon must be the square with its northeast corner notched out by the specification's share.
set obstructions [shapes $obstruction_body]
set overlap [lsearch -all -inline -index 0 $obstructions OVERLAP]
set notch_x [expr {$width * (1 - $notch_share)}]
set notch_y [expr {$height * (1 - $notch_share)}]
if {[llength $overlap] != 1 || [lindex $overlap 0 1] ne "POLYGON"} {
    fail "the outline is not one OVERLAP polygon ([llength $overlap] OVERLAP shapes)"
} else {
    set points [lindex $overlap 0 2]
    if {[llength $points] != 12} {
        fail "the OVERLAP polygon has [expr {[llength $points] / 2}] corners, not the six of the notched square"
    } else {
        lassign $points -> -> -> -> -> -> x y
        if {abs($x - $notch_x) > 1.0 || abs($y - $notch_y) > 1.0} {
            fail "the OVERLAP polygon's inner corner is at ($x, $y), not at ([format %.1f $notch_x], [format %.1f $notch_y])"
        }
        set notch_x $x
        set notch_y $y
    }
}
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
if {[llength $overlap] == 1 && [llength [lindex $overlap 0 2]] == 12} {
    foreach drawn [lindex $overlap 0 2] wanted $outline {
        if {abs($drawn - $wanted) > $epsilon} {
            fail "the OVERLAP polygon is not the notched square: [lindex $overlap 0 2]"
            break
        }
    }
}
set notch [list $notch_x $notch_y $width $height]
puts [format "outline %s by %s um, notch %.1f by %.1f um" $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}]]

# Notch and chip layer
set inside 0
foreach shape $obstructions {
    lassign $shape layer kind coordinates
    if {$layer eq $chip_layer} { fail "an obstruction on $chip_layer: $kind $coordinates" }
    set area [clipped_area [polygon_of $kind $coordinates] $notch]
    if {$area > $epsilon} {
        incr inside
        fail [format "an obstruction on %s covers %.3f um2 of the notch: %s %s" $layer $area $kind $coordinates]
    }
}
puts "[llength $obstructions] obstruction shapes, $inside inside the notch"

# Pins
set counts {}
set supplies {}
dict for {name body} $pins {
    set pin_shapes [shapes $body]
    if {![llength $pin_shapes]} { fail "pin $name has no shape" }
    if {[regexp {\mUSE\s+(POWER|GROUND)\M} $body -> use]} {
        dict lappend supplies $use $name
        foreach shape $pin_shapes {
            if {[lindex $shape 0] ne $supply_layer} { fail "supply pin $name has a shape on [lindex $shape 0], not $supply_layer" }
        }
        continue
    }
    set wanted ""
    foreach {group sides} $edges {
        if {[string match $group $name]} { set wanted $sides; break }
    }
    if {$wanted eq ""} {
        fail "pin $name belongs to no interface that the floorplan places"
        continue
    }
    foreach shape $pin_shapes {
        lassign $shape layer kind coordinates
        if {$layer eq $chip_layer} { fail "pin $name has a shape on $chip_layer" }
        lassign [polygon_of $kind $coordinates] x1 y1 x2 -> -> y2
        set found {}
        if {$x1 <= $epsilon && $y2 <= $height} { lappend found W }
        if {$y1 <= $epsilon && $x2 <= $width} { lappend found S }
        if {$x2 >= $width - $epsilon && $y2 <= $notch_y + $epsilon} { lappend found E }
        if {$y2 >= $height - $epsilon && $x2 <= $notch_x + $epsilon} { lappend found N }
        if {abs($x2 - $notch_x) <= $epsilon && $y1 >= $notch_y - $epsilon} { lappend found NOTCH_X }
        if {abs($y2 - $notch_y) <= $epsilon && $x1 >= $notch_x - $epsilon} { lappend found NOTCH_Y }
        set side [lindex $found 0]
        if {$side ni $wanted} {
            fail "pin $name is [expr {$side eq {} ? {on no edge} : "on the $side edge"}] at $coordinates, not on [join $wanted { or }]"
        } else {
            dict incr counts "$group on $side"
        }
    }
}
dict for {key count} $counts { puts "$key: $count pin shapes" }
foreach use {POWER GROUND} {
    if {![dict exists $supplies $use]} {
        fail "no $use pin"
    } else {
        puts "[string tolower $use] pins on $supply_layer: [dict get $supplies $use]"
    }
}

if {$failures} {
    puts "FAIL [file tail $::env(LEF)]: $failures problems"
    exit 1
}
puts "PASS [file tail $::env(LEF)]"
