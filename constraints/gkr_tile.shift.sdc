# ============================================================================
# gkr_tile.shift.sdc : tile constraints in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Case analysis comes before the clocks' mean arrivals are taken, so that
# they count only the registers that each clock reaches in this mode.
# Test mode selects the slot clocks at every clock mux and disables the SRAMs.
set_case_analysis 1 [get_ports test_mode]
# Shift selects the scan input of every scan flop and frees the gated trees.
set_case_analysis 1 [get_ports scan_en]

source constraints/gkr_tile.common.sdc
source constraints/gkr_tile.test.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The port is held, but still carries the tester's budget.
set_input_delay {*}$tester -clock_fall -max $test_share [get_ports scan_en]
set_input_delay {*}$tester -clock_fall -min 0           [get_ports scan_en]
