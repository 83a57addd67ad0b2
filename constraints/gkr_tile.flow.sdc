# ============================================================================
# gkr_tile.flow.sdc : tile constraints for synthesis and layout
# ============================================================================

# Functional mode with scan_en left free, so that the shift paths get hold
# repair in the same runs that close clk.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Case analysis comes before the clocks' mean arrivals are taken: without
# it test_clk reaches the core registers through the clock muxes, and its
# port budgets would count from a register that it does not clock.
# Functional mode selects clk and clk_axi at every clock mux.
set_case_analysis 0 [get_ports test_mode]

source constraints/gkr_tile.common.sdc
source constraints/gkr_tile.tester.sdc
source constraints/gkr_tile.ports.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Scan data and scan_en only move at the test clock's pace, where the test
# modes time them against the slot clocks. Here they keep a tenth of a core
# cycle, enough to bound them without racing clk.
set scan_share [expr {0.1 * $core_period}]
set_input_delay  {*}$core_outside -max $scan_share [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$core_outside -min 0           [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core_outside -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0           [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Output budgets in the router's timer
# ----------------------------------------------------------------------------

# For setup, sign-off takes the reference register's late clock arrival at
# both ends of a port path, so that a path from an input to an output, such
# as rst_n to challenge_ready, meets when both budgets and the path fit one
# period. The router's timer captures an output against that register's
# early arrival instead, 69 ps sooner at SS in flow run 33, and read
# -28.6 ps on rst_n to challenge_ready where sign-off met +38.3 ps. Once the
# tree is built, each output's setup budget therefore counts from the clock
# edge less the register's late arrival at the slow corner. The fast
# corner, whose output setup sign-off meets with over 100 ps to spare, is
# timed with the same value and reads optimistic by the corners' difference.
# For hold the router's timer takes the late arrival, the safe side, so hold
# keeps the reference register.
proc late_clock_arrival {outside corner} {
    set pin   [lindex $outside 3]
    set clock [lindex $outside 1]
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "no late arrival of $clock at [get_full_name $pin] in scene $corner"
    }
    return $late
}

# The arrival is read once, here, so the clocks must be propagated first: a
# session that reads these constraints before it propagates its clocks
# would take an ideal arrival and time every output about a clock latency
# short (-151 ps on challenge_ready in release run R5's ECO stage).
if {[lindex $core_outside 2] eq "-reference_pin"} {
    set_propagated_clock [all_clocks]
    foreach {outputs outside budget} [list \
        $stream_outputs                $core_outside $stream_budget \
        $challenge_outputs             $core_outside $challenge_budget \
        [get_ports {scan_out[*]}]      $core_outside $scan_share \
        $axi_outputs                   $axi_outside  $axi_budget] {
        set late [late_clock_arrival $outside slow]
        set_output_delay -clock [lindex $outside 1] -max [expr {$budget - $late}] $outputs
    }
}
