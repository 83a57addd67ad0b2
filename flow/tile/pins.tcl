# ============================================================================
# pins.tcl : south pins in the neighbor's order, east pins at the channel
# ============================================================================

source flow/common/read_design.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Spine and channel
# ----------------------------------------------------------------------------

source flow/tile/regions.tcl
set regions [tile_regions $block]
foreach key {spine_west spine_east channel_low channel_top} {
    set $key [expr {double([dict get $regions $key]) / $dbu}]
}

# ----------------------------------------------------------------------------
# South pins
# ----------------------------------------------------------------------------

# The pin order file lists the south pins from west to east. They are spread
# over the spine's south edge on the M5 tracks that the grid's straps leave
# free, at least two tracks apart. A strap that starts just above the pins
# also takes its tracks, since a pin's end below it breaks the M5 end-of-line
# and spacing rules.
set order_file [open $::env(PIN_ORDER)]
set south_pins {}
foreach line [split [read $order_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend south_pins $line
}
close $order_file

set track_pitch  0.048
set track_offset 0.012
set edge_margin  1.0
set clearance    0.072
set pin_depth    0.2
set end_keepout  0.3

set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "M5" || [$box yMin] > ($pin_depth + $end_keepout) * $dbu} continue
            lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
    }
}

set free_tracks {}
set first_track [expr {int(ceil(($spine_west + $edge_margin - $track_offset) / $track_pitch))}]
set last_track  [expr {int(floor(($spine_east - $edge_margin - $track_offset) / $track_pitch))}]
for {set track $first_track} {$track <= $last_track} {incr track} {
    set x [expr {$track_offset + $track * $track_pitch}]
    set clear 1
    foreach strap $straps {
        lassign $strap low high
        if {$x > $low - $clearance && $x < $high + $clearance} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend free_tracks $track
    }
}

# Pins take free tracks in order, spread evenly, never closer than two
# tracks, which the spread guarantees while the free tracks are at least
# twice as many as the pins.
set pin_count [llength $south_pins]
if {[llength $free_tracks] < 2 * $pin_count} {
    error "$pin_count south pins need [expr {2 * $pin_count}] free M5 tracks, the spine has [llength $free_tracks]"
}
set step [expr {double([llength $free_tracks] - 1) / ($pin_count - 1)}]
set index 0
set last -2
foreach pin $south_pins {
    if {[$block findBTerm $pin] eq "NULL"} {
        error "pin order names $pin, which is no port"
    }
    set track [lindex $free_tracks [expr {int(round($index * $step))}]]
    if {$track - $last < 2} {
        error "south pin $pin lands [expr {$track - $last}] track from its neighbor"
    }
    place_pin -pin_name $pin -layer M5 \
        -location [list [expr {$track_offset + $track * $track_pitch}] [expr {$pin_depth / 2}]] \
        -pin_size [list 0.024 $pin_depth]
    set last $track
    incr index
}
puts [format "South pins: %d on M5 from x %.3f to %.3f um" $pin_count \
    [expr {$track_offset + [lindex $free_tracks 0] * $track_pitch}] [expr {$track_offset + $last * $track_pitch}]]

# ----------------------------------------------------------------------------
# East pins
# ----------------------------------------------------------------------------

# The register and test pins sit around the channel's mouth, the register
# interface north of its centre line and the test interface south of it.
set east_span   48.0
set channel_mid [expr {($channel_low + $channel_top) / 2}]

set register_pins {}
set test_pins     {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match s_axi_* $name] || $name in {axi_clk axi_rst_n}} {
        lappend register_pins $name
    } elseif {[string match scan_* $name] || $name in {test_clk test_rst_n test_mode}} {
        lappend test_pins $name
    }
}
set register_pins [lsort -dictionary $register_pins]
set test_pins     [lsort -dictionary $test_pins]

set_io_pin_constraint -pin_names $register_pins -group -order \
    -region [format "right:%.3f-%.3f" $channel_mid [expr {$channel_mid + $east_span / 2}]]
set_io_pin_constraint -pin_names $test_pins -group -order \
    -region [format "right:%.3f-%.3f" [expr {$channel_mid - $east_span / 2}] $channel_mid]

place_pins -hor_layers M4 -ver_layers M5

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins left unplaced: [lrange $unplaced 0 9]"
}

write_db $::env(OUT_DB)
