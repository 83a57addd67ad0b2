# ============================================================================
# global_route.tcl : top global route, channel usage, repair and antennas
# ============================================================================

set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/tile/timing.tcl
source flow/tile/port_buffers.tcl
source flow/tile/region_usage.tcl
source flow/tile/summary.tcl
set_propagated_clock [all_clocks]
add_test_modes

set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports/5_1_global_route
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Signals take M2 to M7, and only M7 crosses the partitions, whose abstract
# blocks M1 to M6. Clock wires keep to M4 to M6, about half the resistance
# of M2 and M3. M2 to M4 keep a quarter of their tracks for pin access and
# the cells' own wires. Over the SRAM columns, which block M1 to M4, M6 is
# the only horizontal layer, and the spine's east-west traffic crosses them
# there: M6 keeps no tracks back (at 0.3 it overflowed by 101 gcell edges
# beside the columns, at 0.15 by 25), and M5 and M7 keep 15%.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-M6
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5    0.15
set_global_routing_layer_adjustment M6    0.0
set_global_routing_layer_adjustment M7    0.15

global_route \
    -congestion_report_file $report_dir/congestion.rpt \
    -verbose

# Every gcell edge over its adjusted capacity is one entry of the report,
# which the router writes only when there is one.
proc overflow_count {file} {
    if {![file exists $file]} {
        return 0
    }
    set input [open $file]
    set count [regexp -all -line {^violation type} [read $input]]
    close $input
    return $count
}

# The channels between north and south partitions carry the register and
# test nets to the spine, and may not overflow on any layer.
set channel_overflows [report_region_usage $block $report_dir/congestion_regions.rpt]
if {$channel_overflows > 0} {
    error "$channel_overflows channel gcells overflow"
}

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
align_output_capture
puts "Timing on the global routes, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 5

# Repair can take a port's buffer out of its way. The ports that lost theirs
# get a new one, and from here on every port buffer stays as it is.
buffer_ports
set_dont_touch [port_buffer_cells]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_after_repair.rpt

# Detailed routing starts only from global routes that the detailed router
# can finish: no channel gcell over its adjusted capacity, and at most five
# gcell edges elsewhere that the repair's cells push one track over it. The
# router tells whether those still have free tracks (GRT-9010); one such
# edge moved about the spine's west edge from run to run. Where the
# incremental route leaves more, every net is routed again once.
set overflows [overflow_count $report_dir/congestion_after_repair.rpt]
puts "Global route overflow after repair: $overflows gcell edges"
if {$overflows > 5} {
    global_route -congestion_report_file $report_dir/congestion_rerouted.rpt
    set overflows [overflow_count $report_dir/congestion_rerouted.rpt]
    puts "Global route overflow after a new route: $overflows gcell edges"
}
set channel_overflows [report_region_usage $block $report_dir/congestion_regions_after_repair.rpt]
if {$overflows > 5 || $channel_overflows > 0} {
    error "$overflows gcell edges overflow after repair, $channel_overflows of them in the channels"
}

estimate_parasitics -global_routing
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The technology LEF has no antenna rules and the library no diode, so the
# check must find nothing and no repair is called.
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
puts "Antenna violations: $antenna_count"
if {$antenna_count > 0} {
    error "$antenna_count antenna violations, and no diode to repair them"
}

check_supplies
check_tile_constrained
report_stage $report_dir
report_reset_paths $report_dir/reset_paths.rpt

write_db $::env(OUT_DB)
