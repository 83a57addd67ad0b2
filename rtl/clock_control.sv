// ============================================================================
// clock_control.sv : slot clocks, clock muxes and reset synchronizers
// ============================================================================

module clock_control (
    input  logic       clk,
    input  logic       axi_clk,
    input  logic       test_clk,
    input  logic       rst_n,
    input  logic       axi_rst_n,
    input  logic       test_rst_n,
    input  logic       test_mode,

    output logic [3:0] partition_clock,
    output logic       core_clock,
    output logic       register_clock,
    output logic       core_reset_n,
    output logic       core_port_enable,
    output logic       register_reset_n
);

    // ------------------------------------------------------------------------
    // Slot generator
    // ------------------------------------------------------------------------

    logic       slot_reset_n;
    logic [3:0] slot_ring;
    logic [3:0] slot_enable;
    logic [3:0] shift_clock;

    reset_sync u_slot_reset (
        .clk         (test_clk),
        .reset_in_n  (test_rst_n),
        .reset_out_n (slot_reset_n)
    );

    // The ring holds slot 0 through reset, so slot 0 pulses on the second
    // edge after the synchronizer releases and slot k on the k-th one after.
    always_ff @(posedge test_clk or negedge slot_reset_n) begin
        if (!slot_reset_n) begin
            slot_ring <= 4'b0001;
        end else begin
            slot_ring <= {slot_ring[2:0], slot_ring[3]};
        end
    end

    assign slot_enable = slot_ring & {4{slot_reset_n}};

    // The slot gates keep their test enable low, because a free-running
    // slot clock in shift would undo the staggering.
    for (genvar k = 0; k < 4; k++) begin : g_slot
        clock_gate u_slot_gate (
            .clk         (test_clk),
            .enable      (slot_enable[k]),
            .test_enable (1'b0),
            .gated_clk   (shift_clock[k])
        );

        clock_mux u_partition_mux (
            .clock_0   (clk),
            .clock_1   (shift_clock[k]),
            .select    (test_mode),
            .clock_out (partition_clock[k])
        );
    end

    // ------------------------------------------------------------------------
    // Core and register file clocks
    // ------------------------------------------------------------------------

    clock_mux u_core_mux (
        .clock_0   (clk),
        .clock_1   (shift_clock[0]),
        .select    (test_mode),
        .clock_out (core_clock)
    );

    clock_mux u_register_mux (
        .clock_0   (axi_clk),
        .clock_1   (shift_clock[0]),
        .select    (test_mode),
        .clock_out (register_clock)
    );

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    reset_sync u_core_reset (
        .clk         (core_clock),
        .reset_in_n  (rst_n),
        .reset_out_n (core_port_enable)
    );

    reset_sync u_register_reset (
        .clk         (register_clock),
        .reset_in_n  (axi_rst_n),
        .reset_out_n (register_reset_n)
    );

    // The core logic takes a registered copy of its synchronized reset, so
    // the synchronizer output keeps a small load and gates the core's
    // handshake outputs within the 445 ps that the challenge port leaves.
    // Those outputs come from registers that reset to 0, so the logic's
    // later release opens no port early. The register file has a full
    // clk_axi period there and uses its synchronizer output directly.
    always_ff @(posedge core_clock) begin
        core_reset_n <= core_port_enable;
    end

endmodule
