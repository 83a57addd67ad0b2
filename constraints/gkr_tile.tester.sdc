# ============================================================================
# gkr_tile.tester.sdc : the tester's inputs on test_clk
# ============================================================================

# Sourced once every clock of the mode is defined: in the test modes the
# slot clocks are generated clocks on the slot gates, and before they exist
# test_clk reaches the core registers through the gates, so its mean
# arrival would be taken at a register that it no longer clocks (run T5's
# sdc and constrained checks failed on that in shift and capture).
set tester [at_mean_arrival test_clk]

set_input_delay {*}$tester -clock_fall -max $test_share [get_ports {test_rst_n test_mode}]
set_input_delay {*}$tester -clock_fall -min 0           [get_ports {test_rst_n test_mode}]
