// ============================================================================
// slot_clock_tb.sv : slot clocks of the tile in test mode
// ============================================================================

`timescale 1ns/1ps

module slot_clock_tb;

  localparam real TEST_HALF_NS = 1.25;
  localparam real CLK_HALF_NS  = 0.444445;
  localparam real TOLERANCE_NS = 0.001;
  localparam int  PERIODS      = 40;

  logic         clk;
  logic         rst_n;
  logic         axi_clk;
  logic         axi_rst_n;
  logic         test_clk;
  logic         test_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [40:0]  scan_in;
  wire  [40:0]  scan_out;
  wire          load_ready;
  wire  [255:0] result_data;
  wire          result_valid;
  wire          challenge_ready;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;

  gkr_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .test_clk        (test_clk),
    .test_rst_n      (test_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .load_data       (256'h0),
    .load_valid      (1'b0),
    .load_ready      (load_ready),
    .result_data     (result_data),
    .result_valid    (result_valid),
    .result_ready    (1'b0),
    .challenge_data  (64'h0),
    .challenge_valid (1'b0),
    .challenge_ready (challenge_ready),
    .s_axi_awaddr    (12'h0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (32'h0),
    .s_axi_wstrb     (4'h0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b0),
    .s_axi_araddr    (12'h0),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b0)
  );

  // Clock pins of the four partitions and the top's clocks, by name
  wire [3:0] slot_clock;
  wire [3:0] partition_pin;
  wire       core_clock;
  wire       register_clock;

  assign slot_clock       = dut.u_clock_control.partition_clock;
  assign partition_pin[0] = dut.u_part0.clk;
  assign partition_pin[1] = dut.u_part1.clk;
  assign partition_pin[2] = dut.u_part2.clk;
  assign partition_pin[3] = dut.u_part3.clk;
  assign core_clock       = dut.u_clock_control.core_clock;
  assign register_clock   = dut.u_clock_control.register_clock;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_HALF_NS);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_HALF_NS);
      clk = 1'b0;
    end
  end

  initial begin
    test_clk = 1'b0;
    #(0.617);
    forever
      #(TEST_HALF_NS) test_clk = ~test_clk;
  end

  // ==========================================================================
  // Edge records
  // ==========================================================================

  int  failures   = 0;
  bit  recording  = 1'b0;
  int  edge_index = -1;
  real edge_time  [$];
  int  pulses     [4];
  real rise_time  [4];

  function automatic void fail(string message);
    failures++;
    $display("SLOTS FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Rising edge 0 is the first to sample test_rst_n high
  always @(posedge test_clk) begin
    if (recording) begin
      edge_index++;
      edge_time.push_back($realtime);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slot
    always @(posedge slot_clock[k]) begin
      int offset;
      if (recording) begin
        offset = edge_index - 2 - k;
        if (edge_index < 0 || edge_time.size() == 0 || $realtime - edge_time[edge_time.size() - 1] > TOLERANCE_NS)
          fail($sformatf("slot %0d rises away from a test_clk rising edge", k));
        else if (offset < 0 || offset % 4 != 0)
          fail($sformatf("slot %0d rises on test_clk edge %0d, not on 2 + %0d + 4m", k, edge_index, k));
        for (int j = 0; j < 4; j++)
          if (j != k && slot_clock[j] !== 1'b0)
            fail($sformatf("slot %0d rises while slot %0d is high", k, j));
        rise_time[k] = $realtime;
        pulses[k]++;
      end
    end

    always @(negedge slot_clock[k]) begin
      real width;
      if (recording && pulses[k] > 0) begin
        width = $realtime - rise_time[k];
        if (width < TEST_HALF_NS - TOLERANCE_NS || width > TEST_HALF_NS + TOLERANCE_NS)
          fail($sformatf("slot %0d pulse %0.3f ns wide, not %0.3f", k, width, TEST_HALF_NS));
      end
    end

    always @(slot_clock[k] or partition_pin[k]) begin
      #0.0001;
      if (partition_pin[k] !== slot_clock[k])
        fail($sformatf("u_part%0d clock pin %b differs from slot clock %0d %b", k, partition_pin[k], k,
                       slot_clock[k]));
    end
  end

  always @(core_clock or register_clock or slot_clock[0]) begin
    #0.0001;
    if (test_mode === 1'b1 && (core_clock !== slot_clock[0] || register_clock !== slot_clock[0]))
      fail($sformatf("core clock %b and register clock %b differ from slot clock 0 %b in test mode",
                     core_clock, register_clock, slot_clock[0]));
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Switches test_mode while clk, axi_clk and the slot clocks are low
  task automatic set_test_mode(bit mode);
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
    #(0.2);
    test_mode = mode;
  endtask

  // Slot k's pulses over a number of slot periods, each in quarter k
  task automatic record_slots(string mode_name);
    @(negedge test_clk);
    test_rst_n = 1'b0;
    repeat (4)
      @(negedge test_clk);
    for (int k = 0; k < 4; k++)
      pulses[k] = 0;
    edge_index = -1;
    edge_time.delete();
    recording  = 1'b1;
    test_rst_n = 1'b1;
    repeat (4 * PERIODS + 2)
      @(posedge test_clk);
    @(negedge test_clk);
    recording = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (pulses[k] != PERIODS)
        fail($sformatf("%s: slot %0d pulsed %0d times in %0d slot periods", mode_name, k, pulses[k], PERIODS));
      else
        $display("slots: %s, slot %0d pulsed %0d times, each in quarter %0d", mode_name, k, pulses[k], k);
    end
  endtask

  task automatic check_functional_clocks();
    int rises;
    rises = 0;
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      #0.0001;
      if (slot_clock !== 4'hF || core_clock !== 1'b1)
        fail($sformatf("func mode: partition clocks %b, core clock %b at a clk rising edge", slot_clock, core_clock));
      @(negedge clk);
      #0.0001;
      if (slot_clock !== 4'h0 || core_clock !== 1'b0)
        fail($sformatf("func mode: partition clocks %b, core clock %b at a clk falling edge", slot_clock, core_clock));
      rises++;
    end
    $display("slots: func mode, the partitions and the core follow clk over %0d cycles", rises);
  endtask

  initial begin : watchdog
    #(20000.0);
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin : main
    rst_n      = 1'b0;
    axi_rst_n  = 1'b0;
    test_rst_n = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    repeat (16)
      @(posedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    check_functional_clocks();

    set_test_mode(1'b1);
    scan_en = 1'b1;
    record_slots("shift");
    scan_en = 1'b0;
    record_slots("capture");

    test_rst_n = 1'b0;
    repeat (2)
      @(negedge test_clk);
    set_test_mode(1'b0);
    check_functional_clocks();

    if (failures == 0)
      $display("SLOTS PASS");
    else
      $error("SLOTS FAIL: %0d failures", failures);
    $finish;
  end

endmodule
