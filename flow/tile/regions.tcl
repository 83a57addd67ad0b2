# ============================================================================
# regions.tcl : spine and channel bounds from the placed partitions
# ============================================================================

# Returns a dict in database units: spine_west and spine_east between the
# partitions' port edges, channel_low and channel_top between the north and
# south partitions.
proc tile_regions {block} {
    set die [$block getDieArea]
    set regions [dict create spine_west [$die xMax] spine_east [$die xMin] \
        channel_low [$die yMin] channel_top [$die yMax]]
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "gkr_partition"} continue
        set box [$inst getBBox]
        if {[$box xCenter] < [$die xCenter]} {
            dict set regions spine_west [expr {min([dict get $regions spine_west], [$box xMax])}]
        } else {
            dict set regions spine_east [expr {max([dict get $regions spine_east], [$box xMin])}]
        }
        if {[$box yCenter] < [$die yCenter]} {
            dict set regions channel_low [expr {max([dict get $regions channel_low], [$box yMax])}]
        } else {
            dict set regions channel_top [expr {min([dict get $regions channel_top], [$box yMin])}]
        }
        incr found
    }
    if {$found != 4} {
        error "found $found placed partitions, not 4"
    }
    return $regions
}
