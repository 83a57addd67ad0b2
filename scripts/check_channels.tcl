# ============================================================================
# check_channels.tcl : channel width and pin sides of the placed tile
# ============================================================================

# Usage: tclsh scripts/check_channels.tcl PLACED_DEF PARTITION_LEF PIN_ORDER
# Exits 1 with a line per fault, 0 when every rule holds.
lassign $argv def_file lef_file order_file

set channel_limit 12.0
set east_span     48.0

set faults {}
proc fault {text} {
    lappend ::faults $text
}

proc read_text {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

set lef [read_text $lef_file]
if {![regexp {MACRO gkr_partition.*?SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> part_width part_height]} {
    error "$lef_file has no size for gkr_partition"
}

set def [read_text $def_file]
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $def -> dbu]} {
    error "$def_file has no UNITS line"
}
if {![regexp {DIEAREA \( ([-0-9]+) ([-0-9]+) \) \( ([-0-9]+) ([-0-9]+) \)} $def -> die_x0 die_y0 die_x1 die_y1]} {
    error "$def_file has no DIEAREA"
}
set die_width  [expr {double($die_x1 - $die_x0) / $dbu}]
set die_height [expr {double($die_y1 - $die_y0) / $dbu}]

# Partitions: name {x0 y0 x1 y1 orientation}
set partitions {}
foreach {-> name x y orientation} [regexp -all -inline \
        -- {- (\S+) gkr_partition \+ (?:FIXED|PLACED|COVER) \( ([-0-9]+) ([-0-9]+) \) (\S+) ;} $def] {
    set x0 [expr {double($x) / $dbu}]
    set y0 [expr {double($y) / $dbu}]
    if {$orientation in {E W FE FW}} {
        lassign [list $part_height $part_width] width height
    } else {
        lassign [list $part_width $part_height] width height
    }
    dict set partitions $name [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}] $orientation]
}
if {[dict size $partitions] != 4} {
    error "$def_file places [dict size $partitions] partitions, not 4"
}

# ----------------------------------------------------------------------------
# Partitions and channels
# ----------------------------------------------------------------------------

# West partitions upright, east ones mirrored, so that every port edge faces
# the spine. Partition k is south-west, south-east, north-west, north-east.
set die_mid_x [expr {$die_width / 2}]
set die_mid_y [expr {$die_height / 2}]
set places {u_part0 {west south N} u_part1 {east south FN} u_part2 {west north N} u_part3 {east north FN}}
dict for {name place} $places {
    if {![dict exists $partitions $name]} {
        fault "partition $name is not placed"
        continue
    }
    lassign [dict get $partitions $name] x0 y0 x1 y1 orientation
    lassign $place side level wanted
    set found_side  [expr {($x0 + $x1) / 2 < $die_mid_x ? "west" : "east"}]
    set found_level [expr {($y0 + $y1) / 2 < $die_mid_y ? "south" : "north"}]
    if {$found_side ne $side || $found_level ne $level} {
        fault "partition $name is $found_level-$found_side, not $level-$side"
    }
    if {$orientation ne $wanted} {
        fault "partition $name is placed $orientation, not $wanted: its port edge does not face the spine"
    }
}

# The channel between the north and south partition of each side
set spine_west 0.0
set spine_east $die_width
foreach {side south north} {west u_part0 u_part2 east u_part1 u_part3} {
    if {![dict exists $partitions $south] || ![dict exists $partitions $north]} continue
    set low  [lindex [dict get $partitions $south] 3]
    set high [lindex [dict get $partitions $north] 1]
    set width [expr {$high - $low}]
    puts [format "Channel %s: %.3f um" $side $width]
    if {$width <= 0} {
        fault [format "%s partitions overlap by %.3f um" $side [expr {-$width}]]
    } elseif {$width > $channel_limit + 1e-6} {
        fault [format "%s channel is %.3f um, over the limit of %.1f um" $side $width $channel_limit]
    }
    if {$side eq "west"} {
        set spine_west [lindex [dict get $partitions $south] 2]
        set channel_low $low
        set channel_top $high
    } else {
        set spine_east [lindex [dict get $partitions $south] 0]
    }
}
puts [format "Spine: %.3f to %.3f um" $spine_west $spine_east]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins: name {x y}
set pins {}
set pin_section [regexp -inline -- {PINS [0-9]+ ;(.*?)END PINS} $def]
foreach entry [split [lindex $pin_section 1] ";"] {
    if {![regexp {^\s*- (\S+) } $entry -> name]} continue
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
    if {![regexp {\+ (?:FIXED|PLACED) \( ([-0-9]+) ([-0-9]+) \)} $entry -> x y]} {
        fault "pin $name is not placed"
        continue
    }
    dict set pins [string map {\\ {}} $name] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set south_pins {}
foreach line [split [read_text $order_file] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend south_pins $line
    }
}

# South pins under the spine, in the order of the pin order file
set last_x -1.0
set last_pin ""
foreach pin $south_pins {
    if {![dict exists $pins $pin]} {
        fault "south pin $pin is missing"
        continue
    }
    lassign [dict get $pins $pin] x y
    if {$y > 0.5} {
        fault [format "south pin %s lies at y %.3f um, off the south edge" $pin $y]
    }
    if {$x < $spine_west || $x > $spine_east} {
        fault [format "south pin %s lies at x %.3f um, outside the spine" $pin $x]
    }
    if {$x <= $last_x} {
        fault [format "south pin %s (x %.3f um) is not east of %s (x %.3f um)" $pin $x $last_pin $last_x]
    }
    set last_x $x
    set last_pin $pin
}

# Every other pin on the east edge around the channel's mouth
set channel_mid [expr {($channel_low + $channel_top) / 2}]
set east_count 0
dict for {pin place} $pins {
    if {$pin in $south_pins} continue
    lassign $place x y
    if {$x < $die_width - 0.5} {
        fault [format "pin %s lies at x %.3f um, off the east edge" $pin $x]
    } elseif {abs($y - $channel_mid) > $east_span / 2} {
        fault [format "east pin %s lies %.3f um from the channel's centre line, over %.1f um" \
            $pin [expr {abs($y - $channel_mid)}] [expr {$east_span / 2}]]
    }
    incr east_count
}
puts "Pins: [llength $south_pins] south in order, $east_count east"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults]} {
    foreach text $faults {
        puts "FAIL $text"
    }
    exit 1
}
puts "PASS channels, partition sides and pin sides"
