# ============================================================================
# global_route.tcl : partition global route, repair and antenna check
# ============================================================================

set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
set_propagated_clock [all_clocks]

set report_dir $::env(STAGE_DIR)/reports/5_1_global_route
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Clock wires keep to M4 and above, where they are about half the
# resistance of M2 and M3.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

global_route \
    -congestion_report_file $report_dir/congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "Timing on the global routes, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_after_repair.rpt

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
check_constrained
report_stage $report_dir
write_guides $report_dir/route.guide

write_db $::env(OUT_DB)
