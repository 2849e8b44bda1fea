# Hand-off views of the routed cluster at one corner

# Each corner is written in a session of its own, because a session that holds several corners gives the
# fast view the slow corner's clock-to-output times.
foreach liberty $::env(LIBERTY) { read_liberty $liberty }
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC)
source [file join [file dirname [info script]] .. common parasitics.tcl]
read_extracted_parasitics $::env(RCX) $::env(SPEF_OUT) $::env(CAPACITANCE_SCALE)

# The timing model includes the clock's source latency, which belongs to the chip.
set_clock_latency -source 0 [all_clocks]
# The model times the inputs of each gate as sign-off's timer and the chip's do, one at a time, with the
# settings that MODEL_SETTINGS gives for this session.
source $::env(MODEL_SETTINGS)
write_timing_model -library_name "pec_cluster_$::env(CORNER)" $::env(LIB_OUT)

# The L-shaped outline less the supply pins, as rectangles: the x edges of the pins cut the outline into
# slabs, and each slab is covered where no pin runs through it.
proc open_layer {side notch pins} {
    set edges [list 0.0 $notch $side]
    foreach pin $pins { lappend edges [lindex $pin 0] [lindex $pin 2] }
    set edges [lsort -real -unique $edges]
    set rects {}
    foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
        set top [expr {$x1 >= $notch ? $notch : $side}]
        set spans {}
        foreach pin $pins {
            lassign $pin px1 py1 px2 py2
            if {$px1 <= $x1 && $px2 >= $x2} { lappend spans [list $py1 $py2] }
        }
        set y 0.0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y1 y2
            if {$y1 > $y} { lappend rects [list $x1 $y $x2 $y1] }
            set y [expr {max($y, $y2)}]
        }
        if {$top > $y} { lappend rects [list $x1 $y $x2 $top] }
    }
    return $rects
}

# Abstract with the notch
# Every layer that the cluster uses is closed over its L-shaped outline, and nothing of ours is left in the
# notch, which the chip's router fills. The outline itself is an OVERLAP polygon, so that the router's
# block may stand inside our bounding box. TopMetal1 is closed except over the supply pins, where the chip's
# grid lands from TopMetal2.
if {$::env(LEF_OUT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set side [expr {double([$die xMax] - [$die xMin]) / $dbu}]
    set notch [expr {double([$die xMax] - int(round(0.3 * ([$die xMax] - [$die xMin])))) / $dbu}]
    set outline [format "POLYGON 0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f ;" \
        $side $side $notch $notch $notch $notch $side $side]

    set file [open $::env(LEF_OUT)]
    set lines [split [read $file] "\n"]
    close $file

    # Supply pins on TopMetal1, which the obstruction of that layer leaves open
    set supply_rects {}
    set in_supply 0
    set layer ""
    foreach line $lines {
        set words [string map {";" ""} $line]
        switch -- [lindex $words 0] {
            PIN { set in_supply 0 }
            USE { if {[lindex $words 1] in {POWER GROUND}} { set in_supply 1 } }
            LAYER { set layer [lindex $words 1] }
            RECT { if {$in_supply && $layer eq "TopMetal1"} { lappend supply_rects [lrange $words 1 4] } }
            OBS { break }
        }
    }
    set open_rects [open_layer $side $notch $supply_rects]

    set kept {}
    set obstruction 0
    set layer ""
    foreach line $lines {
        set words [string map {";" ""} $line]
        set word [lindex $words 0]
        if {$word eq "OBS"} {
            set obstruction 1
            lappend kept $line
            lappend kept "    LAYER OVERLAP ;"
            lappend kept "      $outline"
            continue
        }
        if {$obstruction && $word eq "LAYER"} { set layer [lindex $words 1] }
        if {$obstruction && $word eq "END"} { set obstruction 0 }
        if {$obstruction && $word eq "RECT"} {
            lassign [lrange $words 1 4] x1 y1 x2 y2
            # A shape that covers the whole die becomes the L-shaped outline; one inside the notch goes.
            if {$x1 <= 0.0 && $y1 <= 0.0 && $x2 >= $side && $y2 >= $side} {
                if {$layer eq "TopMetal1"} {
                    foreach rect $open_rects { lappend kept [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$rect] }
                } else {
                    lappend kept "      $outline"
                }
                continue
            }
            if {$x1 >= $notch && $y1 >= $notch} continue
            if {$x2 > $notch && $y2 > $notch} {
                utl::error FLW 961 "an obstruction on $layer reaches into the notch: $line"
            }
        }
        lappend kept $line
    }
    set file [open $::env(LEF_OUT) w]
    puts -nonewline $file [join $kept "\n"]
    close $file
}
