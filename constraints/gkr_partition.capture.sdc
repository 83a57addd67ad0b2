# ============================================================================
# gkr_partition.capture.sdc : partition constraints in scan capture
# ============================================================================

# Port clk carries this partition's slot clock in the test modes.
set port_clock  shift_clk
set port_period 10000.0
create_clock -name $port_clock -period $port_period [get_ports clk]

source constraints/gkr_partition.common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode disables the banks for the whole capture.
set_case_analysis 1 [get_ports test_mode]
# Capture takes the functional data inputs of the scan flops.
set_case_analysis 0 [get_ports scan_en]
