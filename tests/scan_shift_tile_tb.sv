// ============================================================================
// scan_shift_tile_tb.sv : scan shift through the chains of one slot
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tile_tb;

    localparam realtime TEST_PERIOD = 2.5;
    localparam realtime FRAME       = 4 * TEST_PERIOD;
    localparam realtime DRIVE_DELAY = 0.25;
    localparam int      TEST_RESET  = 4;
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

    // The tester's sequence of the Integration Notes, section 6: test_mode
    // and scan_en at 1 throughout, test_rst_n low for TEST_RESET cycles and
    // released from a falling edge, and a frame that starts at the rising
    // edge R + 2, where R is the first edge to sample test_rst_n high. The
    // check drives and strobes each chain at its times in that frame.
    logic frame = 1'b0;
    logic start = 1'b0;
    logic done;

    initial begin
        forever begin
            #(TEST_PERIOD / 2);
            test_clk = 1'b1;
            #(TEST_PERIOD / 2);
            test_clk = 1'b0;
        end
    end

    initial begin
        test_rst_n = 1'b0;
        repeat (TEST_RESET) @(posedge test_clk);
        @(negedge test_clk);
        #(DRIVE_DELAY);
        test_rst_n = 1'b1;
        start = 1'b1;
        @(posedge test_clk);
        repeat (2) @(posedge test_clk);
        forever begin
            frame = 1'b1;
            #(TEST_PERIOD / 2);
            frame = 1'b0;
            #(FRAME - TEST_PERIOD / 2);
        end
    end

    // Outputs and clock pins of the chains' registers, in the rows of the
    // order file
    `include "scan_order.svh"

    scan_chain_check #(.WIDTH(41), .FLOPS(FLOPS), .FRAME(FRAME), .STEP(TEST_PERIOD / 2)) u_check (
        .frame       (frame),
        .start       (start),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .flop_state  (flop_state),
        .flop_clock  (flop_clock),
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
