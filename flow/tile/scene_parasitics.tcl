# ============================================================================
# scene_parasitics.tcl : parasitics read for every scene, and their check
# ============================================================================

# A parasitics file applies only to the scenes that exist when it is read,
# so every scene is defined first and the files are read after, once for
# each scene. The platform has one set of extraction rules, so each file
# serves every corner.
proc read_scene_parasitics {spef} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

proc read_flat_parasitics {top_spef partitions part_spef} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $top_spef
        foreach instance $partitions {
            read_spef -corner [$scene name] -path $instance $part_spef
        }
    }
}

# Wire capacitance (fF) of a net in one scene
proc scene_wire_cap {scene net} {
    with_output_to_variable text { report_net -scene $scene -digits 3 $net }
    if {![regexp -line {^\s*Wire capacitance:\s*([0-9.]+)} $text -> cap]} {
        error "no wire capacitance for $net in scene $scene:\n$text"
    }
    return $cap
}

# Every scene must time the top and each partition copy on their wires.
# For twenty nets of each, the summed wire capacitance must be above zero
# and the same in every scene, since one file serves all of them.
proc check_scene_parasitics {partitions} {
    set scenes [lmap scene [sta::scenes] { $scene name }]
    set groups [list top [lrange [lsort [lmap net [get_nets *] { get_full_name $net }]] 0 19]]
    foreach instance $partitions {
        lappend groups $instance [lrange [lsort [lmap net [get_nets $instance/*] { get_full_name $net }]] 0 19]
    }
    foreach {group nets} $groups {
        if {[llength $nets] == 0} {
            error "no nets found for $group"
        }
        set first ""
        foreach scene $scenes {
            set sum 0.0
            foreach net $nets {
                set sum [expr {$sum + [scene_wire_cap $scene $net]}]
            }
            if {$sum <= 0.0} {
                error "$group has no wire capacitance in scene $scene: its parasitics do not apply there"
            }
            if {$first eq ""} {
                set first $sum
            } elseif {abs($sum - $first) > 1e-3 * $first} {
                error "$group: wire capacitance $sum fF in scene $scene, $first fF in [lindex $scenes 0]"
            }
        }
        puts [format "Parasitics of %s: %.3f fF on 20 nets in each of %d scenes" $group $first [llength $scenes]]
    }
}
