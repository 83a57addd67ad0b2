# ============================================================================
# detail_place.tcl : top timing repair, legal placement and reports
# ============================================================================

source flow/common/read_design.tcl
source flow/common/checks.tcl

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

# Each clock mux carries clk and a slot clock, which case analysis separates
# but check_setup's multiple-clock test does not follow, so that test is not
# run here.
with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
}
set unconstrained [string trim $unconstrained]
if {$unconstrained ne ""} {
    puts $unconstrained
    error "check_setup reports unconstrained or unclocked points"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/3_2_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/3_2_hold.rpt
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
