# ============================================================================
# detail_route.tcl : top detailed route on M2 to M7
# ============================================================================

set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/checks.tcl
set_propagated_clock [all_clocks]

set report_dir $::env(STAGE_DIR)/reports/5_2_detail_route
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-M6
detailed_route \
    -output_drc           $report_dir/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -verbose              1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $report_dir/check_drc.rpt
set report [open $report_dir/check_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "Router violations: $violations"
check_antennas -report_file $report_dir/antenna.rpt
check_supplies

write_db $::env(OUT_DB)

# ----------------------------------------------------------------------------
# Netlist and parasitics for the flat read
# ----------------------------------------------------------------------------

# The hold pins of u_part0 are found by timing this routed netlist with the
# partitions' own netlist and parasitics (part0_hold.tcl).
set routed [file rootname $::env(OUT_DB)]
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L DECAP* FILLER*} $routed.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $routed.spef
