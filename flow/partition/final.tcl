# ============================================================================
# final.tcl : partition final layout, netlist, parasitics and timing
# ============================================================================

set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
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
check_constrained

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
read_spef  $final.spef

report_stage $::env(STAGE_DIR)/reports/6_final
