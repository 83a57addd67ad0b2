# ============================================================================
# final.tcl : top final layout, netlist, parasitics and timing
# ============================================================================

set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/tile/timing.tcl
source flow/tile/summary.tcl
source flow/tile/port_buffers.tcl
set_propagated_clock [all_clocks]

set final [file rootname $::env(OUT_DB)]

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

# The DEF is written ahead of the extraction, which drops the router's
# patches from the database.
write_db      $::env(OUT_DB)
write_def     $final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L DECAP* FILLER*} $final.v

check_macros
check_supplies
check_output_ports_alone

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

# The test modes' scenes come first, so that the parasitics reach them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
add_test_modes
source flow/tile/scene_parasitics.tcl
read_scene_parasitics $final.spef
check_scene_parasitics {}
align_output_capture
check_tile_constrained

set report_dir $::env(STAGE_DIR)/reports/6_final
report_stage $report_dir
report_reset_paths $report_dir/reset_paths.rpt
report_scan_enable_tree
write_slack_summary $report_dir/summary.rpt
