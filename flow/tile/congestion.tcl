# ============================================================================
# congestion.tcl : trial global route and congestion by region
# ============================================================================

source flow/common/read_design.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.3
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

source flow/tile/regions.tcl
set bounds [tile_regions $block]
dict with bounds {}
set south_end [expr {40 * $dbu}]

set regions [list \
    "west channel" [list [$die xMin] $channel_low $spine_west $channel_top] \
    "east channel" [list $spine_east $channel_low [$die xMax] $channel_top] \
    "spine south"  [list $spine_west [$die yMin] $spine_east $south_end] \
    "spine rest"   [list $spine_west $south_end $spine_east [$die yMax]]]

# ----------------------------------------------------------------------------
# Usage by region
# ----------------------------------------------------------------------------

# Each gcell of a region adds its usage and capacity on every routing layer.
# A gcell whose usage exceeds its capacity on a layer counts as overflowing.
set grid  [$block getGCellGrid]
set xs    [$grid getGridX]
set ys    [$grid getGridY]
set lines {}
lappend lines [format "%-13s %-5s %9s %9s %7s %9s" region layer usage capacity used% overflows]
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
        set share [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
        lappend lines [format "%-13s %-5s %9.0f %9.0f %7.1f %9d" $name $layer_name $usage $capacity $share $overflows]
    }
}

set output [open $report_dir/congestion_regions.rpt w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
