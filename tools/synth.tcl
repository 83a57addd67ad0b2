# ============================================================================
# synth.tcl : synthesis of one level from its RTL
# ============================================================================

# Arguments
lassign $argv top sdc_file out_dir

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first Liberty file sets the units, so the slow-corner cells come first
# and the macros last.
read_liberty {*}[env_list LIBERTY_FILES]
set_dont_use [env_list DONT_USE_CELLS]
read_lef {*}[env_list LEF_FILES]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# RTL_FILES holds the top's own file and any package. Every other module is
# found in RTL_DIR by its name, so that files of other levels are not read.
set box_options {}
foreach box [env_list SYNTH_BLACKBOXES] {
    lappend box_options -blackbox $box
}
read_rtl -top $top -library_dir $::env(RTL_DIR) {*}$box_options {*}[env_list RTL_FILES]

# Registers keep their names and polarity and no register is merged, because
# the sign-off RTL check pairs registers by name and cannot follow merges.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.txt
write_netlist -flat $out_dir/$top.v
