# ============================================================================
# detail_place.tcl : partition setup repair, legal placement and timing
# ============================================================================

source flow/common/read_design.tcl
source flow/common/checks.tcl

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Setup repair on ideal clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies
check_constrained

# ----------------------------------------------------------------------------
# Reports at the slow corner
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_cell_usage > $report_dir/cell_usage.rpt

write_db      $::env(OUT_DB)
write_def     [file rootname $::env(OUT_DB)].def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} [file rootname $::env(OUT_DB)].v
