// ============================================================================
// reset_release_check.sv : the core reset synchronizer's release
// ============================================================================

// The constraints take the removal check off the synchronizer's second
// stage. This proves the reason: at every rising clock edge next to a
// release of the reset, whether just before it, with it or just after it,
// the second stage's input (the first stage) still holds the reset value 0,
// so the second stage stays 0 whichever way it takes that edge.
//
// Each formal step is an instant at which the clock and the reset may both
// change. The one assumption is the interface's minimum reset length, here
// weakened to two rising clock edges while the reset is low.

module reset_release_check (
    input logic clk,
    input logic reset_in_n
);

    logic reset_out_n;

    reset_sync dut (
        .clk         (clk),
        .reset_in_n  (reset_in_n),
        .reset_out_n (reset_out_n)
    );

    // The first stage, joined to the synchronizer's own register by the
    // proof script after flattening (the reader takes no hierarchical name)
    logic stage_n;

    // Values of the previous steps
    logic clk_q = 1'b1;
    logic reset_q = 1'b1;
    logic clock_rose_q = 1'b0;
    logic reset_rose_q = 1'b0;
    logic stage_q = 1'b0;
    logic stage_qq = 1'b0;
    logic clock_rose;
    logic reset_rose;

    assign clock_rose = clk && !clk_q;
    assign reset_rose = reset_in_n && !reset_q;

    // Rising clock edges seen in the reset's current low spell, up to 2
    logic [1:0] low_edges = 2'd0;

    always @($global_clock) begin
        clk_q <= clk;
        reset_q <= reset_in_n;
        clock_rose_q <= clock_rose;
        reset_rose_q <= reset_rose;
        stage_q <= stage_n;
        stage_qq <= stage_q;
        if (reset_in_n) begin
            low_edges <= 2'd0;
        end else if (clock_rose && low_edges != 2'd2) begin
            low_edges <= low_edges + 2'd1;
        end
    end

    always @* begin
        // Minimum reset length: two rising edges in the low spell
        if (reset_rose) begin
            assume (low_edges == 2'd2);
        end

        // The clear holds both stages at 0.
        if (!reset_q) begin
            assert (!stage_n && !reset_out_n);
        end

        // A release with an edge: the first stage held 0 before it.
        if (reset_rose && clock_rose) begin
            assert (!stage_q);
        end

        // A release just after an edge (removal side)
        if (reset_rose && clock_rose_q) begin
            assert (!stage_qq);
        end

        // A release just before an edge (recovery side)
        if (clock_rose && reset_rose_q) begin
            assert (!stage_q);
        end

        // Each case is reached, so that the assumption leaves them open.
        cover (reset_rose && clock_rose);
        cover (reset_rose && clock_rose_q);
        cover (clock_rose && reset_rose_q);
    end

endmodule
