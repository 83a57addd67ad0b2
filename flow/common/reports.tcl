# ============================================================================
# reports.tcl : timing, tree and cell reports of a stage
# ============================================================================

# Prints worst setup and hold at each corner, the tree's skew and latency,
# the threshold-voltage mix, and writes the worst paths to report_dir.
proc report_stage {report_dir} {
    file mkdir $report_dir
    set corners [lmap scene [sta::scenes] { $scene name }]

    # Slack by corner
    foreach corner $corners {
        puts "Setup at $corner"
        report_check_types -scenes $corner -max_delay -digits 1
        puts "Hold at $corner"
        report_check_types -scenes $corner -min_delay -digits 1
    }
    report_tns -max -digits 1
    report_tns -min -digits 1

    # Clock tree
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    report_clock_latency -digits 1

    # Limits
    puts [format "Limit violations: slew %d, capacitance %d, fanout %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
        > $report_dir/limits.rpt

    # Paths
    set slow [lindex $corners 0]
    set fast [lindex $corners end]
    report_checks -path_delay max -scenes $slow -group_path_count 20 -fields {fanout capacitance slew} \
        -digits 1 > $report_dir/setup_paths.rpt
    report_checks -path_delay min -scenes $fast -group_path_count 20 -fields {fanout capacitance slew} \
        -digits 1 > $report_dir/hold_paths.rpt

    # Cells by threshold voltage, without taps and fillers
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {[regexp {_75t_([A-Z]+)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    foreach vt [lsort [dict keys $counts]] {
        puts [format "Cells %-4s %6d  %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
    }
    report_design_area
}
