# ============================================================================
# region_usage.tcl : routing usage of the channels and the spine
# ============================================================================

source flow/tile/regions.tcl

# Writes the routing usage of the channels and the spine, by layer, from the
# global routes: each gcell of a region adds its usage and capacity, and one
# whose usage exceeds its capacity on a layer counts as an overflow. Returns
# the channels' overflow count.
proc report_region_usage {block file} {
    set tech   [ord::get_db_tech]
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set bounds [tile_regions $block]
    dict with bounds {}
    set south_end [expr {40 * $dbu}]

    set regions [list \
        "west channel" [list [$die xMin] $channel_low $spine_west $channel_top] \
        "east channel" [list $spine_east $channel_low [$die xMax] $channel_top] \
        "spine south"  [list $spine_west [$die yMin] $spine_east $south_end] \
        "spine rest"   [list $spine_west $south_end $spine_east [$die yMax]]]

    set grid [$block getGCellGrid]
    set xs   [$grid getGridX]
    set ys   [$grid getGridY]
    set lines [list [format "%-13s %-5s %9s %9s %7s %9s" region layer usage capacity used% overflows]]
    set channel_overflows 0
    dict for {name box} $regions {
        lassign $box x0 y0 x1 y1
        set columns {}
        for {set i 0} {$i < [llength $xs]} {incr i} {
            set x [lindex $xs $i]
            if {$x >= $x0 && $x < $x1} { lappend columns $i }
        }
        set rows {}
        for {set j 0} {$j < [llength $ys]} {incr j} {
            set y [lindex $ys $j]
            if {$y >= $y0 && $y < $y1} { lappend rows $j }
        }
        foreach layer_name {M2 M3 M4 M5 M6 M7} {
            set layer [$tech findLayer $layer_name]
            set usage 0.0
            set capacity 0.0
            set overflows 0
            foreach i $columns {
                foreach j $rows {
                    set used [$grid getUsage $layer $i $j]
                    set room [$grid getCapacity $layer $i $j]
                    set usage [expr {$usage + $used}]
                    set capacity [expr {$capacity + $room}]
                    if {$used > $room} { incr overflows }
                }
            }
            if {[string match *channel $name]} {
                incr channel_overflows $overflows
            }
            set share [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
            lappend lines [format "%-13s %-5s %9.0f %9.0f %7.1f %9d" $name $layer_name $usage $capacity $share $overflows]
        }
    }

    set output [open $file w]
    puts $output [join $lines \n]
    close $output
    puts [join $lines \n]
    return $channel_overflows
}
