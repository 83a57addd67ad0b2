// ============================================================================
// scan_shift_partition_tb.sv : scan shift through the partition netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_partition_tb;

    localparam realtime SHIFT_PERIOD = 10.0;
    localparam realtime SHIFT_HIGH   = 1.25;
    localparam int      CHAINS       = 8;
    localparam int      WATCHDOG     = 20000;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    // Functional inputs stay unknown, so that the shift path is shown not
    // to depend on them.
    logic                clk = 1'b0;
    logic                test_mode = 1'b1;
    logic                scan_en = 1'b1;
    logic [CHAINS-1:0]   scan_in;
    logic [CHAINS-1:0]   scan_out;
    logic                start = 1'b0;
    logic                done;

    gkr_partition dut (
        .clk       (clk),
        .rst_n     (1'bx),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .bc_bank   (1'bx),
        .bc_half   (1'bx),
        .bc_last   (1'bx),
        .bc_valid  (1'bx),
        .ch_valid  (1'bx),
        .ld_sel    (1'bx),
        .ld_valid  (1'bx),
        .bc_addr   ('x),
        .bc_addr_b ('x),
        .bc_data   ('x),
        .bc_mask   ('x),
        .bc_op     ('x),
        .ch_data   ('x),
        .ld_addr   ('x),
        .ld_data   ('x),
        .sum_valid (),
        .sum_data0 (),
        .sum_data1 (),
        .sum_data2 ()
    );

    // Outputs of the chains' registers, in the rows of the order file
    `include "scan_order.svh"

    scan_chain_check #(.WIDTH(CHAINS), .FLOPS(FLOPS)) u_check (
        .frame       (clk),
        .start       (start),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .flop_state  (flop_state),
        .flop_clock  (flop_clock),
        .done        (done)
    );

    // ------------------------------------------------------------------------
    // Clock and sequence
    // ------------------------------------------------------------------------

    // The clock has the shape of a slot clock of the tile, and each of its
    // pulses starts a frame of the check.
    initial begin
        #1;
        start = 1'b1;
        #(SHIFT_PERIOD / 2);
        forever begin
            clk = 1'b1;
            #(SHIFT_HIGH);
            clk = 1'b0;
            #(SHIFT_PERIOD - SHIFT_HIGH);
        end
    end

    initial begin
        wait (done === 1'b1);
        $finish;
    end

    initial begin
        repeat (WATCHDOG) @(posedge clk);
        $display("SCAN FAIL: watchdog after %0d pulses", WATCHDOG);
        $error("watchdog");
        $finish;
    end

endmodule
