# ============================================================================
# gkr_tile.ports.sdc : functional port budgets against clk and clk_axi
# ============================================================================

# ----------------------------------------------------------------------------
# Core interface on clk
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]

set stream_budget    355
set challenge_budget 445

set stream_inputs  [get_ports {load_data[*] load_valid result_ready}]
set stream_outputs [get_ports {result_data[*] result_valid load_ready}]
set_input_delay  {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay  {*}$core_outside -min 0              $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0              $stream_outputs

set challenge_inputs  [get_ports {challenge_data[*] challenge_valid}]
set challenge_outputs [get_ports challenge_ready]
set_input_delay  {*}$core_outside -max $challenge_budget $challenge_inputs
set_input_delay  {*}$core_outside -min 0                 $challenge_inputs
set_output_delay {*}$core_outside -max $challenge_budget $challenge_outputs
set_output_delay {*}$core_outside -min 0                 $challenge_outputs

# ----------------------------------------------------------------------------
# Register interface on clk_axi
# ----------------------------------------------------------------------------

set axi_outside [at_mean_arrival clk_axi]
set axi_budget  890

set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay  {*}$axi_outside -min 0           $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0           $axi_outputs

# ----------------------------------------------------------------------------
# Reset ports
# ----------------------------------------------------------------------------

# Each reset is launched from its own domain's clock. Its assertion reaches
# the handshake outputs through the clear of its reset_sync and one gate
# within the same cycle, so that no transfer completes on the edge that
# first samples it. The reset budgets are tighter than the data ports' to
# leave that path room between the input and the output budgets.
set core_reset_budget     200
set register_reset_budget 445

set_input_delay {*}$core_outside -max $core_reset_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0                  [get_ports rst_n]
set_input_delay {*}$axi_outside  -max $register_reset_budget [get_ports axi_rst_n]
set_input_delay {*}$axi_outside  -min 0                      [get_ports axi_rst_n]

# The core synchronizer's second stage has its first stage's output as D,
# and both stages are cleared by rst_n itself. When rst_n is released, the
# first stage still holds its reset value 0 until the next clock edge, so
# whether the second stage takes an edge close to the release as released
# or not, it stays 0: its removal check is a false path (proof: make
# reset-release-proof, tests/formal). Its recovery check stays timed, as do
# the first stage's recovery and removal, and the assertion through the
# clear arc.
set_false_path -hold -to [get_pins {u_clock_control.u_core_reset.reset_out_n*/RESETN}]
