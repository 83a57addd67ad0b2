# ============================================================================
# gkr_tile.common.sdc : tile clocks, derates, drivers and loads
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 888.889
set test_period 2500.0

create_clock -name clk -period $core_period [get_ports clk]

# The register clock arrives on its own port, divided by two from clk by the
# neighbor and in phase with it, so every path between the two is timed.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

create_clock -name test_clk -period $test_period [get_ports test_clk]

set_clock_uncertainty -setup 25 [get_clocks {clk clk_axi test_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk clk_axi test_clk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The top's SRAMs have a typical view only, so they get twice the derate.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous reset assertion
# ----------------------------------------------------------------------------

# Each reset_sync clears asynchronously and its output gates the handshake
# outputs of its domain. The timer's clear-to-output arcs are turned on so
# that this path from the reset port is timed and can be bounded.
set sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# Test clock domain
# ----------------------------------------------------------------------------

# The tester drives its inputs from the falling edge of test_clk, and a tenth
# of its period is its own share. Its budgets count from test_clk's mean
# arrival, which gkr_tile.tester.sdc takes once every clock of the mode is
# defined.
set test_share [expr {0.1 * $test_period}]
