// ============================================================================
// scan_shift_tile_tb.sv : scan shift through the top's chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tile_tb;

    localparam realtime TEST_PERIOD = 2.5;
    localparam int      TEST_RESET  = 4;
    localparam int      SLOTS       = 4;
    localparam int      SLOT        = 0;
    localparam int      WATCHDOG    = 40000;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    // Functional inputs and the other resets stay unknown, so that the
    // shift path is shown not to depend on them.
    logic        test_clk = 1'b0;
    logic        test_rst_n;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [40:0] scan_in;
    logic [40:0] scan_out;

    gkr_tile dut (
        .clk             (1'bx),
        .rst_n           (1'bx),
        .axi_clk         (1'bx),
        .axi_rst_n       (1'bx),
        .test_clk        (test_clk),
        .test_rst_n      (test_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .load_data       ('x),
        .load_valid      (1'bx),
        .load_ready      (),
        .result_data     (),
        .result_valid    (),
        .result_ready    (1'bx),
        .challenge_data  ('x),
        .challenge_valid (1'bx),
        .challenge_ready (),
        .s_axi_awaddr    ('x),
        .s_axi_awvalid   (1'bx),
        .s_axi_awready   (),
        .s_axi_wdata     ('x),
        .s_axi_wstrb     ('x),
        .s_axi_wvalid    (1'bx),
        .s_axi_wready    (),
        .s_axi_bresp     (),
        .s_axi_bvalid    (),
        .s_axi_bready    (1'bx),
        .s_axi_araddr    ('x),
        .s_axi_arvalid   (1'bx),
        .s_axi_arready   (),
        .s_axi_rdata     (),
        .s_axi_rresp     (),
        .s_axi_rvalid    (),
        .s_axi_rready    (1'bx)
    );

    // ------------------------------------------------------------------------
    // Tester
    // ------------------------------------------------------------------------

    // The tester's copy of the slot clock rises with the test_clk edges on
    // which the tile's slot clock pulses and falls with the edge that ends
    // the pulse, where scan_in changes and scan_out is read.
    logic slot_clock = 1'b0;
    logic start = 1'b0;
    logic done;
    int   edges_after_release = -1;

    initial begin
        forever begin
            #(TEST_PERIOD / 2);
            test_clk = 1'b1;
            if (edges_after_release >= 0) begin
                edges_after_release++;
            end
            if (test_rst_n === 1'b1 && edges_after_release < 0) begin
                edges_after_release = 0;
            end
            if (edges_after_release >= 2 + SLOT && (edges_after_release - 2 - SLOT) % SLOTS == 0) begin
                slot_clock = 1'b1;
            end
            #(TEST_PERIOD / 2);
            test_clk = 1'b0;
            slot_clock = 1'b0;
        end
    end

    // test_rst_n is launched from the falling edge of test_clk.
    initial begin
        #0.1;
        test_rst_n = 1'b0;
        repeat (TEST_RESET) @(posedge test_clk);
        @(negedge test_clk);
        test_rst_n = 1'b1;
        start = 1'b1;
    end

    // Outputs of the chains' registers, in the rows of the order file
    `include "scan_order.svh"

    scan_chain_check #(.WIDTH(41), .FLOPS(FLOPS)) u_check (
        .shift_clock (slot_clock),
        .start       (start),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .flop_state  (flop_state),
        .done        (done)
    );

    initial begin
        wait (done === 1'b1);
        $finish;
    end

    initial begin
        repeat (WATCHDOG) @(posedge test_clk);
        $display("SCAN FAIL: watchdog after %0d test_clk cycles", WATCHDOG);
        $error("watchdog");
        $finish;
    end

endmodule
