# ============================================================================
# timing.tcl : test mode scenes and constraint check of the top
# ============================================================================

# Shift and capture join functional mode at the fast corner, so that hold
# repair sees the paths between the top and u_part0, which share slot clock
# 0 on different trees. The functional constraints are read again under
# their own mode name first, since the first named mode replaces the
# default one and drops its constraints.
proc add_test_modes {} {
    read_sdc -mode func $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    foreach mode {shift capture} {
        read_sdc -mode $mode constraints/gkr_tile.$mode.sdc
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBERTY_FILES)
        set_propagated_clock [all_clocks]
    }
    set_mode func
    puts "Scenes: [lmap scene [sta::scenes] { $scene name }]"
}

# Every endpoint is constrained and every clock pin clocked. Each clock mux
# carries clk and a slot clock, which case analysis separates but
# check_setup's multiple-clock test does not follow, so that test is left out.
proc check_tile_constrained {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
    }
    # Warnings that timing updates print while the check runs are dropped.
    set text [string trim [join [lsearch -all -inline -not -regexp [split $text \n] {^\[(WARNING|INFO) }] \n]]
    if {$text ne ""} {
        puts $text
        error "check_setup reports unconstrained or unclocked points"
    }
    puts "Constraints: every endpoint constrained"
}
