# ============================================================================
# gkr_partition.shift.sdc : partition constraints in scan shift
# ============================================================================

# Port clk carries this partition's slot clock in the test modes.
set port_clock  shift_clk
set port_period 10000.0
create_clock -name $port_clock -period $port_period [get_ports clk]

source constraints/gkr_partition.common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode disables the banks and frees the gated clock trees.
set_case_analysis 1 [get_ports test_mode]
# Shift selects the scan inputs of every scan flop.
set_case_analysis 1 [get_ports scan_en]
