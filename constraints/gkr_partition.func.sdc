# ============================================================================
# gkr_partition.func.sdc : partition constraints in functional mode
# ============================================================================

set port_clock  clk
set port_period 888.889
create_clock -name $port_clock -period $port_period [get_ports clk]

source constraints/gkr_partition.common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports test_mode]
# No shift in functional mode.
set_case_analysis 0 [get_ports scan_en]
