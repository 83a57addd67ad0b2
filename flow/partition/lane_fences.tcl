# ============================================================================
# lane_fences.tcl : fences that hold each lane under its bank pair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Lane of each cell
# ----------------------------------------------------------------------------

# Registers carry their lane in their name. Other cells take the lane of
# their neighbours when all named neighbours agree. Port and reduction
# registers count as shared, so the logic between them and the lanes stays
# outside the fences.
set lane_of {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^lanes\\?\[([0-9]+)} $name -> lane]} {
        dict set lane_of $name $lane
    } elseif {[regexp {^u_(io|reduce)\.} $name]} {
        dict set lane_of $name shared
    }
}

set fanout_limit 32
for {set pass 0} {$pass < 8} {incr pass} {
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $lane_of $name] || [[$inst getMaster] isBlock] || [$inst isPhysicalOnly]} continue
        set lanes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {[dict exists $lane_of $other_name]} {
                    dict set lanes [dict get $lane_of $other_name] 1
                }
            }
        }
        if {[dict size $lanes] == 1 && [lindex [dict keys $lanes] 0] ne "shared"} {
            dict set found $name [lindex [dict keys $lanes] 0]
        }
    }
    if {![dict size $found]} break
    set lane_of [dict merge $lane_of $found]
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# Lane i is fenced under its pair, above a corridor along the south edge that
# holds the distribution and reduction logic on its way to the port edge.
set corridor    [expr {round(12.0 * $dbu)}]
set pair_width  [expr {round((2 * 16.72 + $::env(CHANNEL_WIDTH)) * $dbu)}]
set bank_bottom [expr {[$core yMax] - round(84.0 * $dbu) - round($::env(MACRO_HALO) * $dbu)}]

set groups {}
for {set lane 0} {$lane < 4} {incr lane} {
    set x0 [expr {[$core xMin] + (3 - $lane) * $pair_width}]
    set region [odb::dbRegion_create $block "lane_fence_$lane"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 [expr {[$core yMin] + $corridor}] [expr {$x0 + $pair_width}] $bank_bottom
    set group [odb::dbGroup_create $region "lane_group_$lane"]
    lappend groups $group
}

set fenced 0
dict for {name lane} $lane_of {
    if {$lane eq "shared"} continue
    [lindex $groups $lane] addInst [$block findInst $name]
    incr fenced
}
puts "Lane fences: $fenced cells in four fences, [expr {[llength [$block getInsts]] - $fenced}] outside"
