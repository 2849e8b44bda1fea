# Bad copies of a layout for the utilization and channel checks
# Environment: DATABASE, OUT, FAULT (crowd_core: logic cells for ten more points of utilization;
# spread_tiles: the two eastern tiles 20 um further east; lift_clock_pin: one scan flip-flop's clock pin
# taken off its net)

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
    crowd_core {
        set master [[ord::get_db] findMaster sg13g2_buf_16]
        set core [$block getCoreArea]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set count [expr {int(0.10 * [$core dx] * [$core dy] / $area)}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $master "crowd_$index"
        }
        puts "added $count [$master getName] cells"
    }
    spread_tiles {
        foreach name {u_tile_se u_tile_ne} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { puts "no instance $name"; exit 1 }
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + 20 * $dbu}] $y
            $inst setPlacementStatus FIRM
        }
        puts "moved u_tile_se and u_tile_ne 20 um east"
    }
    lift_clock_pin {
        set clock_pin ""
        foreach inst [$block getInsts] {
            if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                set clock_pin [$inst findITerm CLK]
                break
            }
        }
        if {$clock_pin eq ""} { puts "no scan flip-flop"; exit 1 }
        $clock_pin disconnect
        puts "took the clock pin of [[$clock_pin getInst] getName] off its net"
    }
    default {
        puts "unknown fault $::env(FAULT)"
        exit 1
    }
}
write_db $::env(OUT)
