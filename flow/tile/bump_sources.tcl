# ============================================================================
# bump_sources.tcl : sign-off feed points under each bump's pad
# ============================================================================

# Each bump feeds its net over its whole pad, so every M9 strap of that net
# wholly under the pad gets a point every 2 um along it. The points go to
# bump_sources.toml as the power sources of sign-off.
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pad_size   16.0
set point_step 2.0

# ----------------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------------

# Straps: net {{x0 y0 x1 y1} ...}
set straps {}
foreach net_name {VDD VSS} {
    dict set straps $net_name {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [list \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Points under each pad
# ----------------------------------------------------------------------------

set bump_file [open $::env(STAGE_DIR)/bumps.txt]
set points {VDD {} VSS {}}
set bump_count {VDD 0 VSS 0}
foreach line [split [read $bump_file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign $line net_name x y
    set found 0
    foreach strap [dict get $straps $net_name] {
        lassign $strap x0 y0 x1 y1
        # Only a strap wholly under the pad is fed by it.
        if {$x0 < $x - $pad_size / 2 || $x1 > $x + $pad_size / 2} continue
        set centre [expr {($x0 + $x1) / 2}]
        set low    [expr {max($y0, $y - $pad_size / 2)}]
        set high   [expr {min($y1, $y + $pad_size / 2)}]
        for {set at $low} {$at <= $high + 1e-6} {set at [expr {$at + $point_step}]} {
            dict lappend points $net_name [format {["M9", %.3f, %.3f]} $centre $at]
            incr found
        }
    }
    if {$found == 0} {
        error "bump of $net_name at ($x, $y) has no M9 strap of its net under its pad"
    }
    dict incr bump_count $net_name
}
close $bump_file

set output [open $::env(STAGE_DIR)/bump_sources.toml w]
puts $output "# Written by flow/tile/bump_sources.tcl from the placed tile's grid and bumps.txt."
puts $output "\[power\]"
foreach net_name {VDD VSS} {
    puts $output "sources.$net_name = \[\n    [join [dict get $points $net_name] ",\n    "]\n\]"
    puts "Bump sources: $net_name [dict get $bump_count $net_name] bumps, [llength [dict get $points $net_name]] points"
}
close $output
