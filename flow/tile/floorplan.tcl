# ============================================================================
# floorplan.tcl : tile outline, partitions, spine SRAMs and taps
# ============================================================================

source flow/common/read_design.tcl
source flow/common/checks.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The partitions stand two on each side of the spine. The spine is 100 um
# wide: the top's 30,000 cells at 70 um overflowed its vertical layers in a
# trial global route, and its 36,000 cells of the second revision at 90 um
# left nine gcell edges over on M2 to M5 at the west spine SRAMs' pin edge
# (release run R7). The channel between north and south partitions
# goes in steps of 2.16 um, the least multiple of the row height that keeps
# the north partitions' M4 pins on the top's tracks.
set partition   [$db findMaster gkr_partition]
set dbu         [$block getDbUnitsPerMicron]
set part_width  [expr {double([$partition getWidth]) / $dbu}]
set part_height [expr {double([$partition getHeight]) / $dbu}]

set site_width    0.054
set channel_step  2.16
set channel_limit 12.0
set spine_width   [expr {$site_width * round(100.0 / $site_width)}]
set strip_width   [expr {$site_width * round(4.3 / $site_width)}]
set channel       [expr {$channel_step * floor($channel_limit / $channel_step)}]

set spine_west  $part_width
set spine_east  [expr {$part_width + $spine_width}]
set die_width   [expr {$spine_east + $part_width + $strip_width}]
set die_height  [expr {2 * $part_height + $channel}]
set channel_low $part_height
set channel_top [expr {$part_height + $channel}]

puts [format "Outline: %.3f x %.3f um, spine %.3f um, channel %.3f um, east strip %.3f um" \
    $die_width $die_height $spine_width $channel $strip_width]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] \
    -site      asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Port edges face the spine: the west partitions upright, the east ones
# mirrored. place_macro puts each copy's pins on the top's tracks.
proc partition_of {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "gkr_partition" && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "expected one partition named $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set partitions [list \
    u_part0 0           0            R0 \
    u_part1 $spine_east 0            MY \
    u_part2 0           $channel_top R0 \
    u_part3 $spine_east $channel_top MY]

foreach {pattern x y orientation} $partitions {
    set name [partition_of $block $pattern]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Spine SRAMs
# ----------------------------------------------------------------------------

# Two columns back to back at mid height, with their pin edges facing the
# spine's logic on either side. The weights, the F and Q table and the
# wiring list stand in the west column, the two gathered tables in the east
# one.
# An SRAM's clock pin is at the top corner of its pin edge, so stacked
# SRAMs stand four rows apart: abutted, the wire into that pin broke M4
# spacing to the obstruction of the SRAM above.
set sram_width  16.72
set sram_height 42.0
set sram_gap    1.08
set sram_pitch  [expr {$sram_height + $sram_gap}]
set spine_mid   [expr {($spine_west + $spine_east) / 2}]
set west_x      [expr {$site_width * round(($spine_mid - $sram_width) / $site_width)}]
set east_x      [expr {$west_x + $sram_width}]
set column_low  [expr {0.27 * round(($die_height / 2 - $sram_pitch) / 0.27)}]

set columns [list \
    *u_eq_aux*      $west_x $column_low                            R0 \
    *u_weight*      $west_x [expr {$column_low + $sram_pitch}]     R0 \
    *u_wiring*      $west_x [expr {$column_low + 2 * $sram_pitch}] R0 \
    *u_gate_gather* $east_x $column_low                            MY \
    *u_lane_gather* $east_x [expr {$column_low + $sram_pitch}]     MY]

foreach {pattern x y orientation} $columns {
    set matches {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match fakeram* [$master getName]] && [string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "expected one SRAM named $pattern, found [llength $matches]"
    }
    set inst [lindex $matches 0]
    if {$orientation eq "MY"} {
        set x [expr {$x + $sram_width - double([[$inst getMaster] getWidth]) / $dbu}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}
check_macros

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Row pieces under 14 um get no tap, so the strip east of the east
# partitions keeps no rows and carries only the east pins' wires.
set macro_halo 1.08
tapcell \
    -distance       20 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo \
    -row_min_width  14.0

write_db $::env(OUT_DB)
