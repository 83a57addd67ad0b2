# ============================================================================
# abstract.tcl : partition LEF and timing view for the top
# ============================================================================

# Views without port drivers, and with the built tree
set ::ideal_port_drivers 1
set ::clock_tree_built   1
source flow/common/read_design.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Each session loads one corner's Liberty (CORNER), because with several
# corners loaded every view gets the slow clock-to-output.
write_timing_model -library_name $::env(TOP)_$::env(CORNER) \
    $view_dir/$::env(TOP)_$::env(CORNER).lib

# The partition blocks M1 to M6 over its whole area, so the top crosses it on
# M7 alone.
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP).lef
}
