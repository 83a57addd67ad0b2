# ============================================================================
# gkr_tile.test.sdc : slot clocks and port timing in the test modes
# ============================================================================

# ----------------------------------------------------------------------------
# Slot clocks
# ----------------------------------------------------------------------------

# Slot clock k is a clock gate on test_clk that passes one pulse in four,
# rising at 2.5k ns and falling 1.25 ns later in a 10 ns frame (test_clk
# edges 2k+1, 2k+2 and 2k+9). The gates are found by their instance name.
for {set slot 0} {$slot < 4} {incr slot} {
    set first [expr {2 * $slot + 1}]
    create_generated_clock -name shift_clk_$slot -source [get_ports test_clk] \
        -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] \
        [get_pins *g_slot?$slot?.u_slot_gate*/GCLK]
}

set_clock_uncertainty -setup 25 [get_clocks shift_clk_*]
set_clock_uncertainty -hold  8  [get_clocks shift_clk_*]

source constraints/gkr_tile.tester.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester changes the inputs of slot k's chains at the falling edge that
# ends slot k's pulse, and samples their outputs at the rising test_clk edge
# before slot k's next pulse, one test_clk period ahead of it.
set slot_chains {
    0 {0 1 2 3 4 5 6 7 32 33 34 35 36 37 38 39 40}
    1 {8 9 10 11 12 13 14 15}
    2 {16 17 18 19 20 21 22 23}
    3 {24 25 26 27 28 29 30 31}
}

dict for {slot chains} $slot_chains {
    set slot_outside  [at_mean_arrival shift_clk_$slot]
    set chain_inputs  [get_ports [lmap chain $chains { string cat scan_in \[ $chain \] }]]
    set chain_outputs [get_ports [lmap chain $chains { string cat scan_out \[ $chain \] }]]
    set_input_delay  {*}$slot_outside -clock_fall -max $test_share $chain_inputs
    set_input_delay  {*}$slot_outside -clock_fall -min 0           $chain_inputs
    set_output_delay {*}$slot_outside -max $test_period $chain_outputs
    set_output_delay {*}$slot_outside -min 0            $chain_outputs
}

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Every register behind a functional port is on slot clock 0 in the test
# modes, so the tester drives and samples these ports as slot 0's chains.
set slot_outside [at_mean_arrival shift_clk_0]

set functional_inputs  [get_ports {load_data[*] load_valid result_ready rst_n challenge_data[*] challenge_valid
                                   s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                                   s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready axi_rst_n}]
set functional_outputs [get_ports {result_data[*] result_valid load_ready challenge_ready
                                   s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                                   s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$slot_outside -clock_fall -max $test_share $functional_inputs
set_input_delay  {*}$slot_outside -clock_fall -min 0           $functional_inputs
set_output_delay {*}$slot_outside -max $test_period $functional_outputs
set_output_delay {*}$slot_outside -min 0            $functional_outputs
