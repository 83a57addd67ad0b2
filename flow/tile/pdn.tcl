# ============================================================================
# pdn.tcl : tile power grid from rails to the M9 bump straps
# ============================================================================

source flow/common/read_design.tcl
source flow/common/checks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

# Bumps stand at a 50 um pitch, centred on the die, in columns that alternate
# between VDD and VSS. The array holds as many columns and rows as fit with
# each 16 um pad inside the die, so that an odd count of columns puts VDD
# columns at both die edges and leaves no edge of the die a whole column
# pitch from a column of each net. Each bump is written to bumps.txt with
# its net, for the sign-off feed points.
set bump_pitch   50.0
set pad_size     16.0
set column_count [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set row_count    [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set first_column [expr {($die_width - ($column_count - 1) * $bump_pitch) / 2}]
set first_row    [expr {($die_height - ($row_count - 1) * $bump_pitch) / 2}]

set bump_file [open $::env(STAGE_DIR)/bumps.txt w]
puts $bump_file "# net x_um y_um"
for {set column 0} {$column < $column_count} {incr column} {
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    for {set row 0} {$row < $row_count} {incr row} {
        puts $bump_file [format "%s %.3f %.3f" $net \
            [expr {$first_column + $column * $bump_pitch}] [expr {$first_row + $row * $bump_pitch}]]
    }
}
close $bump_file

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 in the spine and the channels, M5 and M6 straps as in a
# partition, sparse M7 straps, and wide M8 and M9 straps for the bumps.
# A bump feeds its column's M9 straps, which carry the current along the
# column; M8 carries it across to the next column of the same net, 100 um
# away. M8 holds no signal wires, so its straps stand as close as its
# spacing rule for wide metal allows (1.0 um), a third of each net's width.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0    -pitch 5.2  -offset 2.0

# Each column's net has a band of seven M9 straps, 4 um apart and 25.6 um
# wide, centred on its bumps: the three middle straps lie wholly under the
# 16 um pad footprint, and the band as a whole carries the column's current
# along the column, which leaves 24.4 um between bands. (At a 3.2 um spacing
# the grid generator left every other strap out.) A strap's offset is its
# centre line; straps that would cross the die edge are left out.
set strap_width 1.6
foreach shift {-12.0 -8.0 -4.0 0.0 4.0 8.0 12.0} {
    foreach {net phase} {VDD 0 VSS 1} {
        set centre [expr {$first_column + $phase * $bump_pitch + $shift}]
        add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch [expr {2 * $bump_pitch}] \
            -offset $centre -nets $net
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# A partition's grid ends in M6 straps, its supply pins. Dense M7 straps over
# it drop onto them and rise to M8, since the top routes almost nothing there.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells gkr_partition -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# ----------------------------------------------------------------------------
# Spine SRAMs
# ----------------------------------------------------------------------------

# The M5 straps that cross an SRAM drop onto its M4 supply pins.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(OUT_DB)
