# ============================================================================
# macros.tcl : bank row, keep-outs and tap cells
# ============================================================================

source flow/common/read_design.tcl
source flow/common/checks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set bank_width    16.72
set bank_height   84.0
set channel_width $::env(CHANNEL_WIDTH)
set pair_width    [expr {2 * $bank_width + $channel_width}]
set core_left     [expr {double([$core xMin]) / $dbu}]
set core_top      [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Bank row
# ----------------------------------------------------------------------------

# Lane 0 takes the pair nearest the port edge and lane 3 is flush with the
# west edge. Bank 0 is mirrored so that both banks face their shared channel.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set name [$inst getName]
    if {![regexp {lane[^0-9]*([0-9]+).*bank[^0-9]*([0-9]+)} $name -> lane bank]} {
        error "bank macro $name names no lane and bank"
    }
    lappend banks [list $lane $bank $name]
}
if {[llength $banks] != 8} {
    error "found [llength $banks] bank macros, expected 8"
}

set bank_y [expr {$core_top - $bank_height}]
foreach entry $banks {
    lassign $entry lane bank name
    set pair_x [expr {$core_left + (3 - $lane) * $pair_width}]
    if {$bank == 0} {
        place_macro -macro_name $name -location [list $pair_x $bank_y] -orientation MY
    } else {
        place_macro -macro_name $name -location [list [expr {$pair_x + $bank_width + $channel_width}] $bank_y] -orientation R0
    }
}

foreach entry $banks {
    [$block findInst [lindex $entry 2]] setPlacementStatus FIRM
}
check_macros

# ----------------------------------------------------------------------------
# Channel keep-outs
# ----------------------------------------------------------------------------

# Global placement leaves the pin channels empty for the hold buffers that
# the bank inputs get after the clock tree. The blockages are soft, so that
# legalization and repair may still use the channels.
for {set lane 0} {$lane < 4} {incr lane} {
    set channel_x [expr {$core_left + (3 - $lane) * $pair_width + $bank_width}]
    create_blockage -region [list $channel_x $bank_y [expr {$channel_x + $channel_width}] $core_top] -soft
}

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------

set macro_halo $::env(MACRO_HALO)
tapcell \
    -distance       $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

write_db $::env(OUT_DB)
