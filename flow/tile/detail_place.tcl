# ============================================================================
# detail_place.tcl : top timing repair, legal placement and reports
# ============================================================================

source flow/common/read_design.tcl
source flow/common/checks.tcl
source flow/tile/timing.tcl

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

check_tile_constrained

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/3_2_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/3_2_hold.rpt
# Reset assertion to the handshake outputs, through the synchronizers' clear
set handshakes [get_ports {load_ready result_valid challenge_ready s_axi_awready s_axi_wready
                           s_axi_bvalid s_axi_arready s_axi_rvalid}]
report_checks -path_delay max -from [get_ports {rst_n axi_rst_n}] -to $handshakes -group_path_count 8 \
    -endpoint_path_count 1 > $report_dir/3_2_reset.rpt

with_output_to_variable summary {
    report_wns
    report_tns
    report_worst_slack -max
    report_worst_slack -min
    report_design_area
}
puts $summary
set summary_file [open $report_dir/3_2_summary.rpt w]
puts $summary_file $summary
close $summary_file

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v
