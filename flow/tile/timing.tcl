# ============================================================================
# timing.tcl : test mode scenes and constraint check of the top
# ============================================================================

# Shift and capture join functional mode at the fast corner, so that hold
# repair sees the paths between the top and u_part0, which share slot clock
# 0 on different trees.
proc add_test_modes {} {
    foreach mode {shift capture} {
        set_mode $mode
        read_sdc -mode $mode constraints/gkr_tile.$mode.sdc
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBERTY_FILES)
        set_propagated_clock [all_clocks]
    }
    set_mode func
    align_output_capture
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

# ----------------------------------------------------------------------------
# Output capture as sign-off times it
# ----------------------------------------------------------------------------

# The port budgets count from a reference register near the clock's mean
# arrival. Sign-off launches an input and captures an output at that
# register's late arrival; the router's timer launches at the late arrival
# too, but captures an output at the early one, which at the slow corner
# comes about 70 ps sooner (runs/t8_ports_hold_pins.rst, section 1). The
# flow's constraints record each group of outputs with its budget and its
# reference (output_budgets), and this cuts each group's setup budget by
# the gap between the late and the early arrival, read in each functional
# scene for that scene's own mode, so that the flow reads an output's setup
# as sign-off does at each corner. The gap follows the clock wires, so each
# stage calls this again once its parasitics are in place. Output hold is
# left as the router's timer captures it, at the late arrival, where
# sign-off takes the early one: the safe side. Before the tree there is no
# reference register and nothing to do.
proc reference_arrival_gap {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin] in scene $scene:\n$text"
    }
    return [expr {$late - $early}]
}

proc align_output_capture {} {
    if {![info exists ::output_budgets]} {
        error "align_output_capture: the constraints recorded no output budgets"
    }
    if {[llength $::functional_modes] == 0} {
        error "align_output_capture: the session has no functional mode a scene"
    }
    set aligned 0
    foreach {mode scene} $::functional_modes {
        set_mode $mode
        foreach {ports budget outside} $::output_budgets {
            set at [lsearch -exact $outside -reference_pin]
            if {$at < 0} continue
            set pin   [lindex $outside [expr {$at + 1}]]
            set clock [lindex $outside [expr {[lsearch -exact $outside -clock] + 1}]]
            set gap [reference_arrival_gap $pin $clock $scene]
            if {$gap < 0 || $gap >= $budget} {
                error [format "align_output_capture: gap of %.1f ps at %s in scene %s is out of range" \
                    $gap [get_full_name $pin] $scene]
            }
            set_output_delay {*}$outside -max [expr {$budget - $gap}] $ports
            puts [format "Output capture (%s): %d ports of %s, budget %.1f less %.1f ps (%s)" \
                $scene [llength $ports] $clock $budget $gap [get_full_name $pin]]
            incr aligned
        }
    }
    set_mode func
    if {!$aligned} {
        puts "Output capture: no reference register yet"
    }
}
