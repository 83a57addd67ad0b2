// ============================================================================
// wrappers_tb.sv : SRAM, clock and reset wrapper checks
// ============================================================================

module wrappers_tb;

    logic         clk;
    logic         test_mode;
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;
    logic [127:0] read_data_128;
    logic [63:0]  read_data_64;
    logic [31:0]  read_data_32;
    logic         reset_in_n;
    logic         reset_out_n;
    logic         other_clock;
    logic         select;
    logic         muxed_clock;
    logic         gate_enable;
    logic         test_enable;
    logic         gated_clk;
    int           errors = 0;
    int           checks = 0;

    sram_256x128 u_sram_128 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data_128)
    );

    sram_256x64 u_sram_64 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[63:0]),
        .read_data  (read_data_64)
    );

    sram_256x32 u_sram_32 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[31:0]),
        .read_data  (read_data_32)
    );

    reset_sync u_reset_sync (
        .clk         (clk),
        .reset_in_n  (reset_in_n),
        .reset_out_n (reset_out_n)
    );

    clock_mux u_clock_mux (
        .clock_0   (clk),
        .clock_1   (other_clock),
        .select    (select),
        .clock_out (muxed_clock)
    );

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    initial clk = 1'b0;

    always #5 clk = ~clk;

    initial other_clock = 1'b0;

    always #3 other_clock = ~other_clock;

    task automatic check(input logic condition, input string what);
        checks++;
        if (condition !== 1'b1) begin
            errors++;
            $display("ERROR at %0t: %s", $time, what);
        end
    endtask

    // ------------------------------------------------------------------------
    // SRAM access
    // ------------------------------------------------------------------------

    task automatic access(input logic do_enable, input logic do_write, input logic [7:0] where, input logic [127:0] data);
        @(negedge clk);
        enable = do_enable;
        write = do_write;
        address = where;
        write_data = data;
    endtask

    function automatic logic [127:0] pattern(input int n);
        return {4{32'h9E37_79B9 * (n + 1)}};
    endfunction

    function automatic logic reads_match(input logic [127:0] want);
        return read_data_128 === want && read_data_64 === want[63:0] && read_data_32 === want[31:0];
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int edges;

        test_mode = 1'b0;
        enable = 1'b0;
        write = 1'b0;
        address = '0;
        write_data = '0;
        select = 1'b0;
        gate_enable = 1'b0;
        test_enable = 1'b0;

        // A write stores the new word whatever the old one held
        access(1'b1, 1'b1, 8'd7, '1);
        access(1'b1, 1'b1, 8'd7, pattern(1));
        access(1'b1, 1'b1, 8'd8, pattern(2));
        access(1'b1, 1'b0, 8'd7, '0);
        access(1'b0, 1'b0, 8'd0, '0);
        check(reads_match(pattern(1)), "read after write returns the new word");

        // Read data holds on idle and write cycles
        access(1'b1, 1'b1, 8'd9, pattern(3));
        access(1'b0, 1'b0, 8'd8, '0);
        check(reads_match(pattern(1)), "read data held over a write and an idle cycle");
        access(1'b1, 1'b0, 8'd8, '0);
        access(1'b0, 1'b0, 8'd0, '0);
        check(reads_match(pattern(2)), "second word read");

        // Test mode blocks writes and reads
        test_mode = 1'b1;
        access(1'b1, 1'b1, 8'd8, pattern(4));
        access(1'b1, 1'b0, 8'd9, '0);
        access(1'b0, 1'b0, 8'd0, '0);
        check(reads_match(pattern(2)), "no access in test mode");
        test_mode = 1'b0;
        access(1'b1, 1'b0, 8'd8, '0);
        access(1'b0, 1'b0, 8'd0, '0);
        check(reads_match(pattern(2)), "test mode write was dropped");

        // Reset synchronizer: asynchronous assertion, release after two edges
        reset_in_n = 1'b1;
        repeat (3) @(posedge clk);
        #2 reset_in_n = 1'b0;
        #1 check(reset_out_n === 1'b0, "reset asserted without a clock edge");
        @(negedge clk);
        reset_in_n = 1'b1;
        @(posedge clk);
        #1 check(reset_out_n === 1'b0, "reset held after the first edge");
        @(posedge clk);
        #1 check(reset_out_n === 1'b1, "reset released after the second edge");

        // Clock mux
        select = 1'b0;
        #1 check(muxed_clock === clk, "mux passes clock 0");
        select = 1'b1;
        #1 check(muxed_clock === other_clock, "mux passes clock 1");

        // Clock gate: no pulse when disabled, pulses when enabled or in test
        @(negedge clk);
        gate_enable = 1'b0;
        test_enable = 1'b0;
        edges = 0;
        repeat (4) begin
            @(posedge clk);
            #1 edges += int'(gated_clk === 1'b1);
        end
        check(edges == 0, "gated clock stopped");
        @(negedge clk);
        gate_enable = 1'b1;
        edges = 0;
        repeat (4) begin
            @(posedge clk);
            #1 edges += int'(gated_clk === 1'b1);
        end
        check(edges == 4, "gated clock runs when enabled");
        @(negedge clk);
        gate_enable = 1'b0;
        test_enable = 1'b1;
        edges = 0;
        repeat (4) begin
            @(posedge clk);
            #1 edges += int'(gated_clk === 1'b1);
        end
        check(edges == 4, "gated clock runs in scan shift");

        $display("wrapper checks %0d errors %0d", checks, errors);
        if (errors == 0 && checks == 13) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

endmodule
