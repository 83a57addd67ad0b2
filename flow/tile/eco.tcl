# ============================================================================
# eco.tcl : timing repair on the routed top, with extracted parasitics
# ============================================================================

set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/checks.tcl
source flow/tile/timing.tcl
source flow/tile/port_buffers.tcl
set_propagated_clock [all_clocks]
add_test_modes

set report_dir $::env(STAGE_DIR)/reports/5_3_eco
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Timing as routed
# ----------------------------------------------------------------------------

# Setup at SS in the spine's multipliers and hold between the top and
# u_part0 in shift read up to 40 ps worse once the routes are extracted
# than on the global routes, so repair runs again on the extraction.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
puts "Timing as routed, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

# Each round repairs setup and then hold in every scene, routes the changed
# nets and extracts again, and is taken back if it lost. Hold keeps 5 ps in
# hand for the final extraction.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-M6
set_dont_touch [port_buffer_cells]
repair_routed_timing \
    -rounds       4 \
    -hold_margin  5 \
    -extract_args [list -ext_model_file $rules] \
    -repair_args  {-skip_pin_swap -skip_buffer_removal} \
    -route_args   {-bottom_routing_layer M2 -top_routing_layer M7}

# Markers that the router left, such as at pins beside the SRAMs, are mended
# in place.
set markers [finish_route]
puts "Router markers left after mending: $markers"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $report_dir/check_drc.rpt
set report [open $report_dir/check_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "Router violations: $violations"

check_placement -verbose
check_supplies
check_tile_constrained

write_db $::env(OUT_DB)
