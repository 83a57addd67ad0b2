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
# Output budgets for the layout's stages
# ----------------------------------------------------------------------------

# The layout's stages time an output's setup as sign-off does by cutting
# these budgets by the gap between their reference register's late and
# early clock arrival (align_output_capture, flow/tile/timing.tcl). Each
# entry is the outputs, their setup budget and the words that name their
# clock and reference register.
set ::output_budgets [list \
    $stream_outputs                $stream_budget    $core_outside \
    $challenge_outputs             $challenge_budget $core_outside \
    $axi_outputs                   $axi_budget       $axi_outside \
    [get_ports {scan_out[*]}]      $scan_share       $core_outside]
