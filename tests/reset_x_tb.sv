// ============================================================================
// reset_x_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ps/1fs

module reset_x_tb;

    // clk is high for 444.444 ps and low for 444.445 ps, 888.889 ps in all
    localparam realtime CLOCK_HIGH    = 444.444;
    localparam realtime CLOCK_LOW     = 444.445;
    localparam realtime TEST_PERIOD   = 2500.0;
    localparam int      CORE_RESET    = 8;
    localparam int      AXI_RESET     = 4;
    localparam int      TEST_RESET    = 4;
    localparam int      IDLE_CYCLES   = 200;
    localparam int      ACTIVE_CYCLES = 200;
    localparam int      WATCHDOG      = 2000;

    localparam logic [11:0] ADDRESS_ID   = 12'h000;
    localparam logic [11:0] ADDRESS_CTRL = 12'h004;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    // Data inputs stay unknown outside a transfer, and the resets start
    // unknown so that their assertion is an edge.
    logic         clk = 1'b0;
    logic         rst_n;
    logic         axi_clk = 1'b0;
    logic         axi_rst_n;
    logic         test_clk = 1'b0;
    logic         test_rst_n;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [40:0]  scan_in = 'x;
    logic [40:0]  scan_out;
    logic [255:0] load_data = 'x;
    logic         load_valid = 1'b0;
    logic         load_ready;
    logic [255:0] result_data;
    logic         result_valid;
    logic         result_ready = 1'b1;
    logic [63:0]  challenge_data = 'x;
    logic         challenge_valid = 1'b0;
    logic         challenge_ready;
    logic [11:0]  s_axi_awaddr = 'x;
    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata = 'x;
    logic [3:0]   s_axi_wstrb = 'x;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready = 1'b1;
    logic [11:0]  s_axi_araddr = 'x;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready = 1'b1;

    gkr_tile dut (.*);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // axi_clk toggles in the process that raises clk, so both rising edges
    // fall in one time step with no delta between them.
    initial begin
        forever begin
            #(CLOCK_LOW);
            clk = 1'b1;
            axi_clk = ~axi_clk;
            #(CLOCK_HIGH);
            clk = 1'b0;
        end
    end

    always #(TEST_PERIOD / 2) test_clk = ~test_clk;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    initial begin
        #1;
        rst_n = 1'b0;
        repeat (CORE_RESET) @(posedge clk);
        #100;
        rst_n = 1'b1;
    end

    initial begin
        #1;
        axi_rst_n = 1'b0;
        repeat (AXI_RESET) @(posedge axi_clk);
        #100;
        axi_rst_n = 1'b1;
    end

    initial begin
        #1;
        test_rst_n = 1'b0;
        repeat (TEST_RESET) @(posedge test_clk);
        @(negedge test_clk);
        test_rst_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic [7:0] control;
    logic [2:0] core_control;
    logic [4:0] register_control;
    bit         core_checked = 1'b0;
    bit         register_checked = 1'b0;
    int         failures = 0;
    int         samples = 0;

    assign core_control     = {load_ready, result_valid, challenge_ready};
    assign register_control = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    assign control          = {core_control, register_control};

    function automatic string control_text();
        return $sformatf("load_ready=%b result_valid=%b challenge_ready=%b s_axi_awready=%b s_axi_wready=%b s_axi_bvalid=%b s_axi_arready=%b s_axi_rvalid=%b",
                         load_ready, result_valid, challenge_ready, s_axi_awready, s_axi_wready,
                         s_axi_bvalid, s_axi_arready, s_axi_rvalid);
    endfunction

    task automatic fail(input string message);
        failures++;
        if (failures <= 10) begin
            $display("RESET-X at %t: %s: %s", $realtime, message, control_text());
        end
    endtask

    // The outputs are sampled mid-cycle, when the edge's updates have
    // settled. While a reset is asserted its domain's outputs must be 0
    // from the first edge on, and once both have acted every output must
    // be known at every sample.
    always @(negedge clk) begin
        if (rst_n === 1'b0 && core_checked && core_control !== '0) begin
            fail("core handshake output not 0 in reset");
        end
        if (axi_rst_n === 1'b0 && register_checked && register_control !== '0) begin
            fail("register handshake output not 0 in reset");
        end
        if (core_checked && register_checked && $isunknown(control)) begin
            fail("control output unknown");
        end
        if (core_checked && register_checked) begin
            samples++;
        end
    end

    initial begin
        @(posedge clk iff rst_n === 1'b0);
        @(negedge clk);
        core_checked = 1'b1;
    end

    initial begin
        @(posedge axi_clk iff axi_rst_n === 1'b0);
        @(negedge clk);
        register_checked = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        @(posedge axi_clk);
        #100;
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        fork
            begin
                @(posedge axi_clk iff s_axi_awready === 1'b1);
                #100;
                s_axi_awvalid = 1'b0;
                s_axi_awaddr = 'x;
            end
            begin
                @(posedge axi_clk iff s_axi_wready === 1'b1);
                #100;
                s_axi_wvalid = 1'b0;
                s_axi_wdata = 'x;
                s_axi_wstrb = 'x;
            end
        join
        @(posedge axi_clk iff s_axi_bvalid === 1'b1);
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        @(posedge axi_clk);
        #100;
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        @(posedge axi_clk iff s_axi_arready === 1'b1);
        #100;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
        @(posedge axi_clk iff s_axi_rvalid === 1'b1);
        data = s_axi_rdata;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [31:0] identity;

    initial begin
        $timeformat(-12, 3, " ps", 0);
        wait (rst_n === 1'b1 && axi_rst_n === 1'b1 && test_rst_n === 1'b1);
        repeat (IDLE_CYCLES) @(posedge clk);

        // An enabled core raises no load_ready until START.
        axi_read(ADDRESS_ID, identity);
        axi_write(ADDRESS_CTRL, 32'h1);
        repeat (ACTIVE_CYCLES) @(posedge clk);
        if (identity !== 32'h474B5202) begin
            fail($sformatf("ID read 0x%h", identity));
        end

        if (samples < IDLE_CYCLES + ACTIVE_CYCLES) begin
            fail($sformatf("only %0d samples", samples));
        end
        if (failures == 0) begin
            $display("RESET-X PASS: %0d samples of 8 control outputs, none unknown", samples);
        end else begin
            $display("RESET-X FAIL: %0d failed samples of %0d", failures, samples);
            $error("control output unknown or not reset");
        end
        $finish;
    end

    initial begin
        repeat (WATCHDOG) @(posedge clk);
        $display("RESET-X FAIL: watchdog after %0d clk cycles", WATCHDOG);
        $error("watchdog");
        $finish;
    end

endmodule
