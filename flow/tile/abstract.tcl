# ============================================================================
# abstract.tcl : tile LEF and timing view for the chip
# ============================================================================

# One view of one mode (MODE) at one corner, with the built tree and
# without port drivers. The tile's constraints name a driving cell for every
# input, the clock ports too, which a timing model would count into every
# arc of its port, so the command is skipped while they are read.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    incr ::skipped_drivers
}
source flow/common/read_design.tcl
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {![info exists ::skipped_drivers]} {
    error "the constraints named no driving cell; check that $::env(SDC_FILE) is the mode's file"
}
puts "Driving cells left out: $::skipped_drivers commands"

set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Each session loads one corner's Liberty (CORNER), because with several
# corners loaded every view gets the slow clock-to-output. The functional
# views carry no mode in their names.
if {$::env(MODE) eq "func"} {
    set view $::env(TOP)_$::env(CORNER)
} else {
    set view $::env(TOP)_$::env(MODE)_$::env(CORNER)
}
write_timing_model -library_name $view $view_dir/$view.lib

if {$::env(MODE) eq "func" && $::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP).lef
}
