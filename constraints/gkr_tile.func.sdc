# ============================================================================
# gkr_tile.func.sdc : tile constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Case analysis comes before the clocks' mean arrivals are taken, so that
# they count only the registers that each clock reaches in this mode.
# Functional mode selects clk and clk_axi at every clock mux.
set_case_analysis 0 [get_ports test_mode]
# No shift in functional mode.
set_case_analysis 0 [get_ports scan_en]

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
