# ============================================================================
# summary.tcl : reset paths, scan_en tree and slack summary of the top
# ============================================================================

# Reset assertion to the handshake outputs, through the synchronizers'
# clear, at the slow corner
proc report_reset_paths {file} {
    set handshakes [get_ports {load_ready result_valid challenge_ready s_axi_awready s_axi_wready
                               s_axi_bvalid s_axi_arready s_axi_rvalid}]
    report_checks -path_delay max -scenes slow -from [get_ports {rst_n axi_rst_n}] -to $handshakes \
        -group_path_count 8 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $file
    report_checks -path_delay max -scenes slow -from [get_ports {rst_n axi_rst_n}] -to $handshakes \
        -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
    report_check_types -removal -recovery -digits 1
}

# Buffers, depth and largest fanout of the scan_en tree, through buffers
# and inverters from the port
proc report_scan_enable_tree {} {
    set block   [ord::get_db_block]
    set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
    set buffers 0
    set depth   0
    set fanout  0
    set loads   0
    while {[llength $pending]} {
        lassign [lindex $pending 0] net level
        set pending [lrange $pending 1 end]
        set depth  [expr {max($depth, $level)}]
        set sinks  [llength [$net getITerms]]
        set fanout [expr {max($fanout, $sinks - 1)}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                incr buffers
                lappend pending [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
            } else {
                incr loads
            }
        }
    }
    puts "scan_en tree: $buffers buffers, $depth levels, $loads loads, at most $fanout loads on one net"
}

# Worst slack of one scene, setup (max) or hold (min) side, recovery and
# removal included
proc scene_worst_slack {scene side} {
    set kinds [expr {$side eq "max" ? {-max_delay -recovery} : {-min_delay -removal}}]
    with_output_to_variable text { report_check_types -scenes $scene {*}$kinds -digits 1 }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "no $side slack found for scene $scene"
    }
    return $worst
}

# Worst setup and hold by scene, for the comparison with flat timing
proc write_slack_summary {file} {
    set output [open $file w]
    puts $output [format "%-14s %10s %10s" scene setup_ps hold_ps]
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $output [format "%-14s %10s %10s" $name [scene_worst_slack $name max] [scene_worst_slack $name min]]
    }
    close $output
    set input [open $file]
    puts [read $input]
    close $input
}
