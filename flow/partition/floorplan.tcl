# ============================================================================
# floorplan.tcl : partition outline, rows, tracks and east-edge pins
# ============================================================================

source flow/common/read_design.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The width is the bank row (four mirrored pairs around their pin channels)
# plus a strip of rows on the port edge. The height gives the planned
# utilization for the cell and macro area of the synthesized netlist.
set utilization   $::env(UTILIZATION)
set bank_width    16.72
set bank_height   84.0
set channel_width $::env(CHANNEL_WIDTH)
set port_strip    $::env(PORT_STRIP)
set pair_width    [expr {2 * $bank_width + $channel_width}]
set site_width    0.054
set core_width    [expr {$site_width * ceil((4 * $pair_width + $port_strip) / $site_width)}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Bank pins sit on the 0.048 um M4 tracks only if the macro's y is on that
# pitch, and flush with the north edge that needs a height in steps of 2.16 um.
set height_step 2.16
set core_height [expr {$height_step * ceil(($cell_area + $macro_area) / $utilization / $core_width / $height_step)}]

# The core stops short of the west and east edges, so that the M1 and M2
# rails end inside and the supply pins are the M6 straps alone.
set core_margin [expr {10 * $site_width}]
initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_width + 2 * $core_margin}] $core_height] \
    -core_area [list $core_margin 0 [expr {$core_width + $core_margin}] $core_height] \
    -site      asap7sc7p5t
puts [format "Outline: core %.3f x %.2f um in a die %.3f um wide, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_width $core_height [expr {$core_width + 2 * $core_margin}] $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# ----------------------------------------------------------------------------
# Pins on the east edge
# ----------------------------------------------------------------------------

# Bands run from south to north: sums beside the reduction registers, then
# broadcast, challenge, clock and test, and bank load nearest the banks.
# Each bus runs from bit 0 at the south end.
set pin_groups [list \
    {sum_valid sum_data0* sum_data1* sum_data2*} \
    {bc_valid bc_op* bc_last bc_addr* bc_bank bc_half bc_mask* bc_data*} \
    {ch_valid ch_data*} \
    {scan_in* rst_n clk test_mode scan_en scan_out*} \
    {ld_valid ld_sel ld_addr* ld_data*}]

set group_names {}
foreach group $pin_groups {
    set names {}
    foreach pattern $group {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    lappend group_names $names
}

set pin_count   [llength [concat {*}$group_names]]
set port_count  [llength [concat [all_inputs] [all_outputs]]]
if {$pin_count != $port_count} {
    error "pin bands hold $pin_count of $port_count ports"
}

set edge_margin 2.0
set band_start  $edge_margin
set band_pitch  [expr {($core_height - 2 * $edge_margin) / $pin_count}]
foreach names $group_names {
    set band_end [expr {$band_start + $band_pitch * [llength $names]}]
    set_io_pin_constraint -pin_names $names -group -order \
        -region [format "right:%.3f-%.3f" $band_start $band_end]
    set band_start $band_end
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $edge_margin

write_db $::env(OUT_DB)
