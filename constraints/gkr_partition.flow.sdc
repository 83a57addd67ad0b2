# ============================================================================
# gkr_partition.flow.sdc : partition constraints for synthesis and layout
# ============================================================================

# The test controls are left free, so that the shift paths get hold repair in
# the same runs that close the functional clock.

set port_clock  clk
set port_period 888.889
create_clock -name $port_clock -period $port_period [get_ports clk]

source constraints/gkr_partition.common.sdc
