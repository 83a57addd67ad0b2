// ============================================================================
// gkr_tile_tb.sv : self-checking top-level testbench of gkr_tile
// ============================================================================

`timescale 1ns/1ps

module gkr_tile_tb;

  import gkr_model::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] ADDR_ID           = 12'h000;
  localparam bit [11:0] ADDR_CTRL         = 12'h004;
  localparam bit [11:0] ADDR_SHAPE        = 12'h008;
  localparam bit [11:0] ADDR_STATUS       = 12'h00C;
  localparam bit [11:0] ADDR_ERROR        = 12'h010;
  localparam bit [11:0] ADDR_LAYERS       = 12'h014;
  localparam bit [11:0] ADDR_ROUNDS       = 12'h018;
  localparam bit [11:0] ADDR_SCRATCH      = 12'h01C;
  localparam bit [11:0] ADDR_ROUND_CYCLES = 12'h020;

  localparam bit [31:0] TILE_ID     = 32'h474B_5202;
  localparam bit [31:0] SHAPE_MASK  = 32'h000F_0F0F;
  localparam bit [31:0] STATUS_MASK = 32'h0007_FF07;

  localparam bit [31:0] CTRL_ENABLE = 32'h1;
  localparam bit [31:0] CTRL_START  = 32'h2;
  localparam bit [31:0] CTRL_CHAIN  = 32'h4;

  localparam int ERROR_SHAPE  = 0;
  localparam int ERROR_BUSY   = 1;
  localparam int ERROR_CHAIN  = 2;
  localparam int ERROR_WIRING = 3;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam int CHALLENGE_PROMPT = 0;
  localparam int CHALLENGE_EARLY  = 1;
  localparam int CHALLENGE_LATE   = 2;

  localparam int MAX_FAILURES = 20;

  // Copy round over full banks, when every input feeds exactly one gate
  localparam int FULL_ROUND_MAX = 1060;

  // Phases that the reset runs aim at
  localparam int AIM_PRODUCT_TABLE = 0;
  localparam int AIM_LANE_ROUNDS   = 1;
  localparam int AIM_FIRST_INPUT   = 2;
  localparam int AIM_SECOND_INPUT  = 3;
  localparam int AIM_BIND_WRITE    = 4;

  // Scan chains of each slot clock
  localparam bit [40:0] SLOT_CHAINS [4] = '{41'h1FF_0000_00FF, 41'h000_0000_FF00, 41'h000_00FF_0000,
                                            41'h000_FF00_0000};

  // ==========================================================================
  // Tile ports
  // ==========================================================================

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

  logic [255:0] load_data;
  logic         load_valid;
  wire          load_ready;
  wire  [255:0] result_data;
  wire          result_valid;
  logic         result_ready;
  logic [63:0]  challenge_data;
  logic         challenge_valid;
  wire          challenge_ready;

  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;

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
    .load_data       (load_data),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .result_data     (result_data),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .challenge_data  (challenge_data),
    .challenge_valid (challenge_valid),
    .challenge_ready (challenge_ready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 0.88889;
  real drive_ns  = 0.2;

  // clk and axi_clk come from one loop, so their common edges fall in one time step
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.88889;
    drive_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    test_clk = 1'b0;
    #(0.617);
    forever
      #(1.25) test_clk = ~test_clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  class expected_beat;
    beat_t    data;
    int       index;
    gkr_layer layer;
    bit       loose_error;
  endclass

  class challenge_offer;
    gf_t value;
    int  round;
    int  mode;
    int  delay;
  endclass

  int        seed              = 1;
  int        failures          = 0;
  longint    cycle             = 0;
  bit        core_checks       = 1'b0;
  bit        axi_checks        = 1'b0;
  bit        core_quiet        = 1'b0;
  bit        core_stalled      = 1'b0;
  longint    stall_from        = 0;
  int        core_resets       = 0;
  int        axi_resets        = 0;

  // Expected tile state
  int        layers_started    = 0;
  int        layers_completed  = 0;
  int        rounds_completed  = 0;
  bit [3:0]  expected_error    = '0;
  bit        shadow_enabled    = 1'b0;
  bit        shadow_chain      = 1'b0;
  bit [31:0] shadow_shape      = '0;
  bit [31:0] shadow_scratch    = '0;

  // Port traffic
  beat_t          load_queue [$];
  expected_beat   expected_beats [$];
  challenge_offer challenge_queue [$];
  bit        load_fired        = 1'b0;
  bit        load_flush        = 1'b0;
  bit        load_block        = 1'b0;
  bit        challenge_fired   = 1'b0;
  bit        challenge_flush   = 1'b0;
  bit        result_block      = 1'b0;
  int        load_transfers    = 0;
  int        load_expected     = 0;
  int        layer_rounds      = 0;
  longint    load_done_cycle   = 0;
  longint    round_one_cycle   = 0;
  longint    final_cycle       = 0;
  longint    challenge_cycle   = 0;
  int        round_beats_seen  = 0;
  int        challenges_taken  = 0;
  int        challenge_credit  = 0;
  bit        chain_start       = 1'b0;
  bit        rho_open          = 1'b0;
  bit [31:0] round_cycles_kept = '0;
  int        round_cycles_max  = 0;

  // Verifier, fed with the beats as received
  gkr_verifier verifier        = new();
  gf_t       final_at_x        = '0;
  gf_t       final_at_y        = '0;

  // A beat corrupted in the bench's copy, which the checks must reject
  int        corrupt_index     = -1;
  int        corrupt_word      = 0;
  bit        corrupt_seen      = 1'b0;
  int        rejections        = 0;
  bit        model_rejection   = 1'b0;
  string     verifier_verdict  = "";

  // Traffic policy
  int        load_gap_percent     = 0;
  int        result_stall_percent = 0;
  int        early_percent        = 0;
  int        late_percent         = 0;
  int        late_min             = 20;
  int        late_max             = 200;
  int        prompt_delay         = 1;
  bit        preload              = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (failures >= MAX_FAILURES)
      finish_run();
  endfunction

  // ==========================================================================
  // Core ports: transfers and rules
  // ==========================================================================

  function automatic string beat_name(gkr_layer layer, int index);
    if (index == layer.claim_index())
      return "CLAIM beat";
    if (index == layer.beat_count() - 1)
      return "FINAL beat";
    return $sformatf("beat of round %0d", layer.round_of_beat(index));
  endfunction

  function automatic void check_result(beat_t beat);
    expected_beat expected;
    gkr_layer     layer;
    beat_t        mask;
    string        message;
    bit           corrupted;

    if (expected_beats.size() == 0) begin
      fail($sformatf("result beat with no beat expected: %h", beat));
      return;
    end
    expected = expected_beats.pop_front();
    layer = expected.layer;

    corrupted = expected.index == corrupt_index;
    if (corrupted) begin
      beat[64 * corrupt_word +: 64] ^= random_nonzero();
      corrupt_seen = 1'b1;
    end

    mask = '1;
    if (expected.loose_error)
      mask[192 + 11] = 1'b0;
    if ((beat & mask) !== (expected.data & mask)) begin
      message = $sformatf("%s: tag %h words %h %h %h, expected tag %h words %h %h %h",
                          beat_name(layer, expected.index), beat[255:192], beat[63:0], beat[127:64],
                          beat[191:128], expected.data[255:192], expected.data[63:0],
                          expected.data[127:64], expected.data[191:128]);
      if (corrupted) begin
        model_rejection = 1'b1;
        rejections++;
      end else begin
        fail(message);
      end
    end

    // Verifier's checks on the beat as received
    message = verifier.take_beat(beat);
    if (message != "") begin
      if (corrupt_seen) begin
        if (verifier_verdict == "")
          verifier_verdict = message;
        rejections++;
      end else begin
        fail({"verifier: ", message});
      end
    end

    if (layer.is_round_beat(expected.index)) begin
      round_beats_seen++;
      challenge_credit++;
      if (layer.round_of_beat(expected.index) == 1)
        round_one_cycle = cycle;
    end
    if (expected.index == layer.beat_count() - 1) begin
      final_at_y  = beat[63:0];
      final_at_x  = beat[127:64];
      final_cycle = cycle;
    end
  endfunction

  always @(posedge clk) begin
    bit load_fire;
    bit result_fire;
    bit challenge_fire;

    cycle++;
    load_fire      = load_valid === 1'b1 && load_ready === 1'b1;
    result_fire    = result_valid === 1'b1 && result_ready === 1'b1;
    challenge_fire = challenge_valid === 1'b1 && challenge_ready === 1'b1;

    if (core_checks) begin
      if (load_ready === 1'b1 && load_expected <= 0)
        fail("load_ready high with no load open");
      if (challenge_ready === 1'b1 && challenge_credit <= 0)
        fail("challenge_ready high with no round beat or chained START waiting for its challenge");
      if (rst_n !== 1'b1 && (load_ready !== 1'b0 || result_valid !== 1'b0 || challenge_ready !== 1'b0))
        fail("core handshake output not 0 while rst_n is asserted");
      if (core_quiet && (load_ready === 1'b1 || challenge_ready === 1'b1 || result_valid === 1'b1))
        fail("core handshake output raised after rst_n before ENABLE was written");
      if (core_stalled && cycle >= stall_from && (load_ready === 1'b1 || challenge_ready === 1'b1))
        fail("load_ready or challenge_ready high while the core is disabled");
      if (load_fire && rho_open)
        fail("load beat of a chained layer taken before its rho");
    end

    if (load_fire) begin
      load_fired = 1'b1;
      load_transfers++;
      load_expected--;
      if (load_expected == 0)
        load_done_cycle = cycle;
    end
    if (challenge_fire) begin
      challenge_fired = 1'b1;
      if (challenge_credit <= 0)
        fail("challenge taken before its round's result beat was accepted");
      challenges_taken++;
      challenge_credit--;
      challenge_cycle = cycle;
      rho_open = 1'b0;
    end
    if (result_fire && core_checks)
      check_result(result_data);
  end

  // Handshake rules
  assert property (@(posedge clk) disable iff (!core_checks)
                   !$isunknown({load_ready, result_valid, challenge_ready}))
    else fail("unknown value on a core handshake output");

  assert property (@(posedge clk) disable iff (!core_checks || !rst_n)
                   result_valid && !result_ready |=> result_valid && $stable(result_data))
    else fail("result beat withdrawn or changed before result_ready");

  assert property (@(posedge clk) disable iff (!core_checks)
                   result_valid |-> !$isunknown(result_data))
    else fail("unknown value in a result beat");

  // ==========================================================================
  // Core port drivers
  // ==========================================================================

  initial begin
    load_valid = 1'b0;
    load_data  = '0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed * 7 + 1));
    forever begin
      @(posedge clk);
      #(drive_ns);
      if (load_fired) begin
        load_fired = 1'b0;
        if (load_queue.size() > 0)
          void'(load_queue.pop_front());
        load_valid = 1'b0;
      end
      if (load_flush) begin
        load_flush = 1'b0;
        load_queue.delete();
        load_valid = 1'b0;
      end
      if (!load_valid && !load_block && load_queue.size() > 0
          && $urandom_range(0, 99) >= load_gap_percent) begin
        load_data  = load_queue[0];
        load_valid = 1'b1;
      end
    end
  end

  initial begin
    result_ready = 1'b0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed * 7 + 2));
    forever begin
      @(posedge clk);
      #(drive_ns);
      result_ready = !result_block && $urandom_range(0, 99) >= result_stall_percent;
    end
  end

  // A prompt challenge waits its delay after its beat, an early one only for the challenge before it
  initial begin
    challenge_offer offer;
    int             countdown;
    challenge_valid = 1'b0;
    challenge_data  = '0;
    countdown = -1;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed * 7 + 3));
    forever begin
      @(posedge clk);
      #(drive_ns);
      if (challenge_fired) begin
        challenge_fired = 1'b0;
        if (challenge_queue.size() > 0)
          void'(challenge_queue.pop_front());
        challenge_valid = 1'b0;
        countdown = -1;
      end
      if (challenge_flush) begin
        challenge_flush = 1'b0;
        challenge_queue.delete();
        challenge_valid = 1'b0;
        countdown = -1;
      end
      if (!challenge_valid && challenge_queue.size() > 0) begin
        offer = challenge_queue[0];
        if (offer.mode == CHALLENGE_EARLY) begin
          challenge_data  = offer.value;
          challenge_valid = 1'b1;
        end else if (round_beats_seen > offer.round) begin
          if (countdown < 0)
            countdown = offer.delay;
          if (countdown == 0) begin
            challenge_data  = offer.value;
            challenge_valid = 1'b1;
          end else begin
            countdown--;
          end
        end
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite ports: rules
  // ==========================================================================

  int aw_count = 0;
  int w_count  = 0;
  int b_count  = 0;
  int ar_count = 0;
  int r_count  = 0;

  always @(posedge axi_clk) begin
    if (axi_checks) begin
      if (axi_rst_n !== 1'b1 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0
                                 || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail("AXI handshake output not 0 while axi_rst_n is asserted");
      if (axi_rst_n === 1'b1 && s_axi_bvalid === 1'b1 && b_count >= aw_count)
        fail("s_axi_bvalid with no write address taken");
      if (axi_rst_n === 1'b1 && s_axi_bvalid === 1'b1 && b_count >= w_count)
        fail("s_axi_bvalid with no write data taken");
      if (axi_rst_n === 1'b1 && s_axi_rvalid === 1'b1 && r_count >= ar_count)
        fail("s_axi_rvalid with no read address taken");
    end
    if (axi_rst_n !== 1'b1) begin
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
    end else begin
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
        aw_count++;
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
        w_count++;
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1)
        b_count++;
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
        ar_count++;
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1)
        r_count++;
    end
  end

  assert property (@(posedge axi_clk) disable iff (!axi_checks)
                   !$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
    else fail("unknown value on an AXI handshake output");

  assert property (@(posedge axi_clk) disable iff (!axi_checks || !axi_rst_n)
                   s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else fail("write response withdrawn or changed before s_axi_bready");

  assert property (@(posedge axi_clk) disable iff (!axi_checks || !axi_rst_n)
                   s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable({s_axi_rdata, s_axi_rresp}))
    else fail("read data withdrawn or changed before s_axi_rready");

  assert property (@(posedge axi_clk) disable iff (!axi_checks)
                   s_axi_rvalid |-> !$isunknown({s_axi_rdata, s_axi_rresp}))
    else fail("unknown value in AXI read data");

  assert property (@(posedge axi_clk) disable iff (!axi_checks)
                   s_axi_bvalid |-> !$isunknown(s_axi_bresp))
    else fail("unknown value in an AXI write response");

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit     write_busy         = 1'b0;
  bit     read_busy          = 1'b0;
  int     write_order        = 0;
  int     response_delay_max = 0;
  longint write_cycle        = 0;

  initial begin
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  end

  // Register state that a write changes, from its handshake on
  function automatic void note_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        if (address == ADDR_SHAPE)
          shadow_shape[8 * b +: 8] = data[8 * b +: 8] & SHAPE_MASK[8 * b +: 8];
        if (address == ADDR_SCRATCH)
          shadow_scratch[8 * b +: 8] = data[8 * b +: 8];
      end
    end
    if (address == ADDR_CTRL && strobe[0]) begin
      shadow_chain   = data[2];
      shadow_enabled = data[0];
      if (data[0]) begin
        core_quiet   = 1'b0;
        core_stalled = 1'b0;
      end else if (!core_stalled) begin
        core_stalled = 1'b1;
        stall_from   = cycle + 6;
      end
      if (data[1] && chain_start) begin
        chain_start = 1'b0;
        rho_open    = 1'b1;
        challenge_credit++;
      end
    end
    if (address == ADDR_ERROR && strobe[0])
      expected_error &= ~data[3:0];
  endfunction

  // order: 0 address and data together, 1 address first, 2 data first, 3 any
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           input bit immediate, output bit [1:0] response, output bit done);
    bit aw_done;
    bit w_done;
    bit noted;
    int aw_wait;
    int w_wait;
    int b_wait;
    int order;
    int reset_mark;
    int limit;

    while (write_busy)
      @(posedge axi_clk);
    write_busy = 1'b1;

    order   = write_order == 3 ? $urandom_range(0, 2) : write_order;
    aw_wait = order == 2 ? -1 : 0;
    w_wait  = order == 1 ? -1 : 0;
    b_wait  = $urandom_range(0, response_delay_max);
    aw_done = 1'b0;
    w_done  = 1'b0;
    noted   = 1'b0;
    done    = 1'b0;
    response = 2'b11;
    reset_mark = axi_resets;
    limit = 0;

    if (!immediate) begin
      @(posedge axi_clk);
      #(drive_ns);
    end

    while (!done && axi_resets == reset_mark) begin
      s_axi_awaddr  = address;
      s_axi_awvalid = !aw_done && aw_wait == 0;
      s_axi_wdata   = data;
      s_axi_wstrb   = strobe;
      s_axi_wvalid  = !w_done && w_wait == 0;
      s_axi_bready  = aw_done && w_done && b_wait == 0;
      @(posedge axi_clk);
      if (axi_resets == reset_mark && axi_rst_n === 1'b1) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          aw_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          w_done = 1'b1;
        if (aw_done && w_done && !noted) begin
          noted = 1'b1;
          write_cycle = cycle;
          note_write(address, data, strobe);
        end
        if (s_axi_bready && s_axi_bvalid === 1'b1) begin
          done = 1'b1;
          response = s_axi_bresp;
        end
      end
      #(drive_ns);
      if (aw_wait < 0 && w_done)
        aw_wait = $urandom_range(0, 3);
      else if (aw_wait > 0)
        aw_wait--;
      if (w_wait < 0 && aw_done)
        w_wait = $urandom_range(0, 3);
      else if (w_wait > 0)
        w_wait--;
      if (aw_done && w_done && b_wait > 0)
        b_wait--;
      if (++limit > 400) begin
        fail($sformatf("AXI write to %h not answered", address));
        break;
      end
    end

    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input bit [11:0] address, input bit immediate, output bit [31:0] data,
                          output bit [1:0] response, output bit done);
    bit ar_done;
    int r_wait;
    int reset_mark;
    int limit;

    while (read_busy)
      @(posedge axi_clk);
    read_busy = 1'b1;

    ar_done = 1'b0;
    r_wait  = $urandom_range(0, response_delay_max);
    done    = 1'b0;
    data    = '0;
    response = 2'b11;
    reset_mark = axi_resets;
    limit = 0;

    if (!immediate) begin
      @(posedge axi_clk);
      #(drive_ns);
    end

    while (!done && axi_resets == reset_mark) begin
      s_axi_araddr  = address;
      s_axi_arvalid = !ar_done;
      s_axi_rready  = ar_done && r_wait == 0;
      @(posedge axi_clk);
      if (axi_resets == reset_mark && axi_rst_n === 1'b1) begin
        if (s_axi_arvalid && s_axi_arready === 1'b1)
          ar_done = 1'b1;
        if (s_axi_rready && s_axi_rvalid === 1'b1) begin
          done = 1'b1;
          data = s_axi_rdata;
          response = s_axi_rresp;
        end
      end
      #(drive_ns);
      if (ar_done && r_wait > 0)
        r_wait--;
      if (++limit > 400) begin
        fail($sformatf("AXI read of %h not answered", address));
        break;
      end
    end

    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    bit       done;
    axi_write(address, data, strobe, 1'b0, response, done);
    if (!done)
      fail($sformatf("write of %h to %h dropped", data, address));
    else if (response != RESP_OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit       done;
    axi_read(address, 1'b0, data, response, done);
    if (!done)
      fail($sformatf("read of %h dropped", address));
    else if (response != RESP_OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic check_reg(input bit [11:0] address, input bit [31:0] expected,
                           input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void on_core_reset();
    core_resets++;
    core_quiet        = 1'b1;
    core_stalled      = 1'b0;
    shadow_enabled    = 1'b0;
    layers_started    = 0;
    layers_completed  = 0;
    rounds_completed  = 0;
    expected_error    = '0;
    round_cycles_kept = '0;
    expected_beats.delete();
    round_beats_seen  = 0;
    challenges_taken  = 0;
    challenge_credit  = 0;
    chain_start       = 1'b0;
    rho_open          = 1'b0;
    load_expected     = 0;
    layer_rounds      = 0;
  endfunction

  function automatic void on_axi_reset();
    axi_resets++;
    shadow_shape   = '0;
    shadow_chain   = 1'b0;
    shadow_scratch = '0;
  endfunction

  task automatic power_on_reset();
    rst_n      = 1'b0;
    axi_rst_n  = 1'b0;
    test_rst_n = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    on_core_reset();
    on_axi_reset();
    repeat (4)
      @(posedge clk);
    core_checks = 1'b1;
    axi_checks  = 1'b1;
    repeat (12)
      @(posedge clk);
    @(posedge axi_clk);
    #(drive_ns);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    @(negedge test_clk);
    test_rst_n = 1'b1;
    repeat (4)
      @(posedge axi_clk);
  endtask

  // Asserted at an offset after a clk edge, held for exactly its length
  task automatic core_reset_pulse(real offset_ns, bit from_falling, int cycles = 8);
    if (from_falling)
      @(negedge clk);
    else
      @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    on_core_reset();
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  // Holds new traffic while asserted and offers one access at the release
  bit traffic_on      = 1'b0;
  bit traffic_hold    = 1'b0;
  bit traffic_running = 1'b0;
  bit traffic_shapes  = 1'b1;

  task automatic axi_reset_pulse(real offset_ns, bit from_falling, int first_access);
    bit [31:0] data;
    bit [1:0]  response;
    bit        done;
    if (from_falling)
      @(negedge axi_clk);
    else
      @(posedge axi_clk);
    #(offset_ns);
    traffic_hold = 1'b1;
    axi_rst_n = 1'b0;
    on_axi_reset();
    #(8 * period_ns);
    while (write_busy || read_busy)
      #(period_ns / 8.0);
    axi_rst_n = 1'b1;
    case (first_access)
      0: begin
        axi_read(ADDR_SCRATCH, 1'b1, data, response, done);
        if (!done || response != RESP_OKAY || data != 0)
          fail($sformatf("first read after axi_rst_n: done %b response %b SCRATCH %h", done, response, data));
      end
      1: begin
        axi_write(ADDR_SCRATCH, 32'hA5C3_0F96, 4'hF, 1'b1, response, done);
        if (!done || response != RESP_OKAY)
          fail($sformatf("first write after axi_rst_n: done %b response %b", done, response));
        check_reg(ADDR_SCRATCH, 32'hA5C3_0F96);
      end
      default: begin
        axi_read(ADDR_CTRL, 1'b1, data, response, done);
        if (!done || response != RESP_OKAY || data != {29'h0, 1'b0, 1'b0, shadow_enabled})
          fail($sformatf("first read after axi_rst_n: done %b response %b CTRL %h", done, response, data));
      end
    endcase
    traffic_hold = 1'b0;
  endtask

  task automatic test_reset_pulse(int cycles);
    @(negedge test_clk);
    test_rst_n = 1'b0;
    repeat (cycles)
      @(negedge test_clk);
    test_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Layers
  // ==========================================================================

  function automatic bit [31:0] shape_word(int c, int s, int t);
    return {12'h0, 4'(t), 4'h0, 4'(s), 4'h0, 4'(c)};
  endfunction

  function automatic int product_gates(gkr_layer layer);
    int count;
    count = 0;
    for (int g = 0; g < layer.outputs(); g++)
      if (layer.gate_counts(g) && layer.kind[g] == KIND_MUL)
        count++;
    return count;
  endfunction

  // Inputs whose linear weight F(x) is not 0
  function automatic int linear_inputs(gkr_layer layer);
    gf_t linear [MAX_GATES];
    int  count;
    for (int x = 0; x < layer.gates(); x++)
      linear[x] = '0;
    for (int g = 0; g < layer.outputs(); g++) begin
      if (!layer.gate_counts(g))
        continue;
      if (layer.kind[g] == KIND_PASS || layer.kind[g] == KIND_ADD)
        linear[layer.in0[g]] ^= layer.gate_weight(g);
      if (layer.kind[g] == KIND_ADD)
        linear[layer.in1[g]] ^= layer.gate_weight(g);
    end
    count = 0;
    for (int x = 0; x < layer.gates(); x++)
      if (linear[x] != 0)
        count++;
    return count;
  endfunction

  // Evaluation cycles of copy round 0 inside a lane: three for each EVAL, six for each PRODUCT
  function automatic int evaluation_cycles(gkr_layer layer);
    return 3 * (linear_inputs(layer) + 2 * product_gates(layer)) * (1 << (layer.c - 5));
  endfunction

  function automatic int layer_timeout(gkr_layer layer);
    return 20000 + 20 * layer.load_beats() + 40 * (2 * product_gates(layer) + 60)
           + layer.rounds() * (3000 + 2 * late_max) + (layer.c > 4 ? 3 * evaluation_cycles(layer) : 0);
  endfunction

  function automatic void random_mix(gkr_layer layer);
    int mul_percent;
    int add_percent;
    int pass_percent;
    mul_percent  = $urandom_range(0, 70);
    add_percent  = $urandom_range(0, 100 - mul_percent);
    pass_percent = $urandom_range(0, 100 - mul_percent - add_percent);
    layer.randomize_all(mul_percent, add_percent, pass_percent);
  endfunction

  function automatic gkr_layer random_layer(int max_values, int min_c = 4);
    gkr_layer layer;
    int       bits;
    int       c;
    bits = $clog2(max_values);
    if (bits > 13)
      bits = 13;
    bits = $urandom_range(min_c + 1, bits);
    c = $urandom_range(bits - 8 > min_c ? bits - 8 : min_c, bits - 1);
    layer = new(c, bits - c, $urandom_range(1, bits - c + 2 > 8 ? 8 : bits - c + 2));
    random_mix(layer);
    return layer;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_idle();
    bit [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[0])
        return;
      wait_cycles(8);
    end
    fail("STATUS.BUSY stays 1 after the final beat");
    finish_run();
  endtask

  // consistent: the layer's values are the outputs of the layer below it, so a chained layer's
  // claim from the last final beat must equal its outputs' extension
  task automatic start_layer(gkr_layer layer, bit consistent = 1'b0, bit write_shape = 1'b1,
                             bit loose_error = 1'b0);
    beat_t          beats [$];
    expected_beat   entry;
    challenge_offer offer;
    gf_t            layer_claim;
    int             roll;
    int             taken_before;

    layer.evaluate();
    layer_claim = layer.layer_sum;
    if (layer.chain && consistent) begin
      layer_claim = final_at_x ^ gf_mul(layer.rho, final_at_y);
      if (layer_claim != layer.layer_sum)
        fail("model: the claim from the last final beat differs from the chained layer's outputs");
    end
    verifier.begin_layer(layer, layer_claim);
    corrupt_seen = 1'b0;

    if (write_shape)
      reg_write(ADDR_SHAPE, shape_word(layer.c, layer.s, layer.t));
    layer.load_stream(beats);

    round_beats_seen = 0;
    challenges_taken = 0;
    layers_started++;
    for (int i = 0; i < layer.beat_count(); i++) begin
      entry = new();
      entry.data        = layer.beat_of(i, layers_started, layer.wiring_error);
      entry.index       = i;
      entry.layer       = layer;
      entry.loose_error = loose_error;
      expected_beats.push_back(entry);
    end

    // rho of a chained layer first, offered with no beat to wait for
    for (int k = layer.chain ? -1 : 0; k < layer.rounds(); k++) begin
      offer = new();
      offer.value = k < 0 ? layer.rho : layer.challenge[k];
      offer.round = k;
      roll = $urandom_range(0, 99);
      offer.mode  = roll < early_percent ? CHALLENGE_EARLY
                  : roll < early_percent + late_percent ? CHALLENGE_LATE : CHALLENGE_PROMPT;
      offer.delay = offer.mode == CHALLENGE_LATE ? $urandom_range(late_min, late_max)
                  : prompt_delay < 0 ? $urandom_range(0, 4) : prompt_delay;
      challenge_queue.push_back(offer);
    end

    // A beat offered before START waits
    if (preload) begin
      foreach (beats[i])
        load_queue.push_back(beats[i]);
      taken_before = load_transfers;
      wait_cycles(24);
      if (load_transfers != taken_before)
        fail("load beat taken before START");
    end

    load_expected = beats.size();
    layer_rounds  = layer.rounds() + layer.chain;
    chain_start   = layer.chain;
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_START | (layer.chain ? CTRL_CHAIN : 32'h0));
    if (!preload)
      foreach (beats[i])
        load_queue.push_back(beats[i]);
    if (layer.wiring_error)
      expected_error[ERROR_WIRING] = 1'b1;
  endtask

  task automatic wait_beats(int timeout);
    int waited;
    waited = 0;
    while (expected_beats.size() > 0) begin
      @(posedge clk);
      if (++waited > timeout) begin
        fail($sformatf("%0d result beats missing after %0d cycles (load queue %0d, challenges %0d)",
                       expected_beats.size(), timeout, load_queue.size(), challenge_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic finish_layer(gkr_layer layer);
    wait_beats(layer_timeout(layer));
    if (challenge_queue.size() != 0)
      fail($sformatf("%0d challenges not taken at the end of the layer", challenge_queue.size()));
    if (load_queue.size() != 0)
      fail($sformatf("%0d load beats not taken at the end of the layer", load_queue.size()));
    layers_completed++;
    rounds_completed += layer.rounds() + layer.chain;
    layer_rounds = 0;
    wait_idle();
    check_reg(ADDR_STATUS, {29'h0, shadow_enabled, 2'b00}, STATUS_MASK);
    check_reg(ADDR_LAYERS, layers_completed);
    check_reg(ADDR_ROUNDS, rounds_completed);
    check_reg(ADDR_ERROR, {28'h0, expected_error});
    check_round_cycles(layer);
  endtask

  // A layer with full banks sets ROUND_CYCLES, and any other leaves it as it was. The count
  // holds round 0's evaluation and its 256 binding reads, and ends before round 1's beat.
  task automatic check_round_cycles(gkr_layer layer);
    bit [31:0] count;
    int        least;
    reg_read(ADDR_ROUND_CYCLES, count);
    if (!layer.full_banks()) begin
      if (count != round_cycles_kept)
        fail($sformatf("ROUND_CYCLES reads %0d after a layer without full banks, %0d before it",
                       count, round_cycles_kept));
      return;
    end
    least = evaluation_cycles(layer) - 6 + 256;
    if (count < least || longint'(count) > round_one_cycle - load_done_cycle)
      fail($sformatf("ROUND_CYCLES reads %0d, outside %0d to the %0d cycles from the last load beat to round 1",
                     count, least, round_one_cycle - load_done_cycle));
    if (round_cycles_max > 0 && count > round_cycles_max)
      fail($sformatf("ROUND_CYCLES reads %0d, more than %0d", count, round_cycles_max));
    round_cycles_kept = count;
  endtask

  task automatic run_layer(gkr_layer layer, bit consistent = 1'b0);
    start_layer(layer, consistent);
    finish_layer(layer);
  endtask

  // A START that must not be taken: nothing loads and nothing changes
  task automatic refused_start(bit [31:0] control, int error_bit);
    int taken_before;
    taken_before = load_transfers;
    load_queue.push_back('1);
    reg_write(ADDR_CTRL, control);
    wait_cycles(16);
    if (error_bit >= 0)
      expected_error[error_bit] = 1'b1;
    check_reg(ADDR_STATUS, {29'h0, shadow_enabled, 2'b00}, STATUS_MASK);
    check_reg(ADDR_ERROR, {28'h0, expected_error});
    check_reg(ADDR_LAYERS, layers_completed);
    if (load_transfers != taken_before)
      fail($sformatf("load beat taken after a START that was refused (CTRL %h)", control));
    load_flush = 1'b1;
    wait_cycles(2);
  endtask

  // Bit 4 is reserved and reads 0
  task automatic clear_errors();
    reg_write(ADDR_ERROR, 32'h1F);
    check_reg(ADDR_ERROR, 32'h0);
  endtask

  task automatic check_kept_registers();
    check_reg(ADDR_ID, TILE_ID);
    check_reg(ADDR_CTRL, {29'h0, shadow_chain, 1'b0, shadow_enabled});
    check_reg(ADDR_SHAPE, shadow_shape);
    check_reg(ADDR_SCRATCH, shadow_scratch);
  endtask

  task automatic check_core_cleared();
    check_reg(ADDR_STATUS, 32'h0, STATUS_MASK);
    check_reg(ADDR_ERROR, 32'h0);
    check_reg(ADDR_LAYERS, 32'h0);
    check_reg(ADDR_ROUNDS, 32'h0);
    check_reg(ADDR_ROUND_CYCLES, 32'h0);
    check_kept_registers();
  endtask

  // Shows STATUS while a result beat waits at the port
  task automatic probe_result_status();
    bit [31:0]    status;
    expected_beat front;
    int           waited;
    #(drive_ns / 2.0);
    result_block = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(result_valid === 1'b1 && result_ready === 1'b0) && waited < 20000);
    if (expected_beats.size() > 0) begin
      front = expected_beats[0];
      reg_read(ADDR_STATUS, status);
      if (status[2:0] != 3'b101 || status[15:8] != front.data[199:192] || status[18:16] != front.data[202:200])
        fail($sformatf("STATUS %h while the %s waits", status, beat_name(front.layer, front.index)));
    end
    result_block = 1'b0;
  endtask

  // Shows STATUS while the load waits for beats
  task automatic probe_load_status();
    bit [31:0] status;
    load_block = 1'b1;
    wait_cycles(8);
    reg_read(ADDR_STATUS, status);
    if (status[2:0] != 3'b111)
      fail($sformatf("STATUS %h while the load waits", status));
    load_block = 1'b0;
  endtask

  // A reset may fall between the last edge of a read and its check, and a counter may lag the
  // bench's count near the end of a layer, so those reads are not judged
  task automatic axi_traffic();
    bit [31:0] data;
    bit [1:0]  response;
    bit        done;
    int        reset_mark;
    traffic_running = 1'b1;
    while (traffic_on) begin
      if (traffic_hold) begin
        @(posedge axi_clk);
        continue;
      end
      case ($urandom_range(0, 6))
        0: begin
          data = $urandom;
          axi_write(ADDR_SCRATCH, data, 4'($urandom_range(0, 15)), 1'b0, response, done);
          if (done && response != RESP_OKAY)
            fail("SCRATCH write answered with an error");
        end
        1: begin
          reset_mark = axi_resets;
          axi_read(ADDR_SCRATCH, 1'b0, data, response, done);
          if (done && axi_resets == reset_mark && (response != RESP_OKAY || data != shadow_scratch))
            fail($sformatf("SCRATCH reads %h, expected %h", data, shadow_scratch));
        end
        5: begin
          axi_read(ADDR_STATUS, 1'b0, data, response, done);
          if (done && (response != RESP_OKAY || (data & ~STATUS_MASK) != 0))
            fail($sformatf("STATUS reads %h", data));
          if (done && !data[0] && data[18:8] != 0)
            fail($sformatf("STATUS reads %h: round or phase not 0 while BUSY is 0", data));
        end
        2: begin
          reset_mark = core_resets;
          axi_read(ADDR_ROUNDS, 1'b0, data, response, done);
          if (done && core_resets == reset_mark && cycle - final_cycle > 32
              && (response != RESP_OKAY || data < rounds_completed || data > rounds_completed + layer_rounds))
            fail($sformatf("ROUNDS reads %0d during a layer, %0d rounds done before it", data, rounds_completed));
        end
        3: begin
          reset_mark = core_resets;
          axi_read(ADDR_LAYERS, 1'b0, data, response, done);
          if (done && core_resets == reset_mark && cycle - final_cycle > 32
              && (response != RESP_OKAY || data < layers_completed || data > layers_completed + 1))
            fail($sformatf("LAYERS reads %0d, %0d layers completed", data, layers_completed));
        end
        4: if (traffic_shapes) begin
          axi_write(ADDR_SHAPE, shape_word($urandom_range(4, 12), $urandom_range(1, 8), $urandom_range(1, 8)),
                    4'hF, 1'b0, response, done);
          if (done && response != RESP_OKAY)
            fail("SHAPE write answered with an error");
        end
        default: begin
          axi_read(ADDR_ID, 1'b0, data, response, done);
          if (done && (response != RESP_OKAY || data != TILE_ID))
            fail($sformatf("ID reads %h", data));
        end
      endcase
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_running)
      @(posedge axi_clk);
  endtask

  // Leaves a load beat and a challenge offered at the ports
  task automatic offer_pending();
    challenge_offer offer;
    if (load_queue.size() == 0)
      load_queue.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    if (challenge_queue.size() == 0 || challenge_queue[0].mode != CHALLENGE_EARLY) begin
      offer = new();
      offer.value = random_element();
      offer.round = 0;
      offer.mode  = CHALLENGE_EARLY;
      offer.delay = 0;
      challenge_queue.push_front(offer);
    end
  endtask

  task automatic withdraw_pending();
    load_flush = 1'b1;
    challenge_flush = 1'b1;
    wait_cycles(3);
  endtask

  // Waits in a running layer for the middle of the K* formation by the design's cycle estimate,
  // for just after a challenge of the lane rounds or of either gate phase, or for offset cycles
  // after the last binding read of round 0
  task automatic wait_for_phase(gkr_layer layer, int aim, int offset = 0);
    int first;
    int words;
    first = layer.chain;
    case (aim)
      AIM_PRODUCT_TABLE: begin
        while (challenges_taken < first + layer.c - 4)
          wait_cycles(1);
        wait_cycles(2 * layer.gates() + 200 + 8 * (2 * product_gates(layer) + 50));
        if (round_beats_seen != layer.c - 4)
          fail($sformatf("bench: %0d beats before the aim at K* formation, %0d expected", round_beats_seen,
                         layer.c - 4));
      end
      AIM_LANE_ROUNDS: begin
        while (challenges_taken < first + layer.c - 2)
          wait_cycles(1);
        wait_cycles(3);
      end
      AIM_FIRST_INPUT: begin
        while (challenges_taken < first + layer.c + 1)
          wait_cycles(1);
        wait_cycles(3);
      end
      AIM_SECOND_INPUT: begin
        while (challenges_taken < first + layer.c + layer.s + 1)
          wait_cycles(1);
        wait_cycles(3);
      end
      default: begin
        while (challenges_taken < first + 1)
          wait_cycles(1);
        words = layer.copies() * layer.gates() / 32;
        while (cycle < challenge_cycle + words + offset)
          wait_cycles(1);
      end
    endcase
  endtask

  task automatic default_policy();
    load_gap_percent     = 0;
    result_stall_percent = 0;
    early_percent        = 0;
    late_percent         = 0;
    late_min             = 20;
    late_max             = 200;
    prompt_delay         = 1;
    preload              = 1'b0;
    write_order          = 0;
    response_delay_max   = 0;
    round_cycles_max     = 0;
  endtask

  task automatic busy_policy();
    load_gap_percent     = 30;
    result_stall_percent = 40;
    early_percent        = 25;
    late_percent         = 25;
    late_min             = 10;
    late_max             = 120;
    prompt_delay         = -1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Two chained layers with full banks, the transcript engine answering at once: a narrowing
  // layer in which every input feeds one gate, then a constant-width one in which every input
  // feeds an ADD and a MUL gate
  task automatic test_workload();
    gkr_layer upper;
    gkr_layer lower;
    real      peak_from_ns;
    real      peak_to_ns;

    default_policy();
    round_cycles_max = FULL_ROUND_MAX;
    check_reg(ADDR_ROUND_CYCLES, 32'h0);
    upper = new(6, 7, 6);
    upper.randomize_all(50, 50, 0);
    upper.wire_each_input_once($urandom_range(32, 40));
    lower = new(6, 7, 7);
    lower.randomize_all(50, 50, 0);
    lower.wire_linear_and_product();
    upper.take_outputs_of(lower);

    // Power window over the binding of round 0 and the evaluation of round 1, with all lanes busy
    peak_from_ns = 0.0;
    peak_to_ns   = 0.0;
    start_layer(upper);
    fork
      begin
        wait (round_beats_seen >= 1);
        peak_from_ns = $realtime;
        @(posedge result_valid);
        peak_to_ns = $realtime;
      end
    join_none
    finish_layer(upper);
    $display("FIGURE peak_from_ns %0.3f", peak_from_ns);
    $display("FIGURE peak_to_ns %0.3f", peak_to_ns);
    $display("FIGURE copy_round_cycles %0d", round_cycles_kept);

    round_cycles_max = 0;
    lower.chain_from(upper, random_nonzero());
    run_layer(lower, 1'b1);
    $display("FIGURE copy_round_cycles_wide %0d", round_cycles_kept);
  endtask

  task automatic test_shapes();
    gkr_layer  layer;
    bit [31:0] first_count;
    int        shapes [5][3] = '{'{4, 1, 0}, '{4, 8, 8}, '{5, 8, 8}, '{12, 1, 2}, '{11, 2, 2}};

    default_policy();
    prompt_delay = -1;

    // Shape limits: fewest copy and gate bits, 256 gates, and C * G = 8192 both ways
    foreach (shapes[i]) begin
      layer = new(shapes[i][0], shapes[i][1], shapes[i][2] > 0 ? shapes[i][2] : $urandom_range(1, 8));
      random_mix(layer);
      $display("shapes: c %0d s %0d t %0d", layer.c, layer.s, layer.t);
      run_layer(layer);
    end

    for (int i = 0; i < 6; i++) begin
      layer = random_layer(i < 3 ? 512 : 1024, i < 3 ? 6 : 4);
      $display("shapes: layer %0d c %0d s %0d t %0d", i, layer.c, layer.s, layer.t);
      run_layer(layer);
    end

    // One layer with full banks, its challenges one and then two cycles after their beats. Round 0
    // waits a cycle longer for its challenge, so ROUND_CYCLES must grow by exactly one and is seen
    // odd and even.
    layer = new(6, 7, 5);
    layer.randomize_all(30, 40, 20);
    for (int delay = 1; delay <= 2; delay++) begin
      prompt_delay = delay;
      $display("shapes: full banks, c %0d s %0d t %0d, challenge delay %0d",
               layer.c, layer.s, layer.t, delay);
      run_layer(layer);
      if (delay == 1)
        first_count = round_cycles_kept;
      else if (round_cycles_kept != first_count + 1)
        fail($sformatf("ROUND_CYCLES reads %0d with each challenge a cycle later, %0d before",
                       round_cycles_kept, first_count));
    end
    $display("shapes: ROUND_CYCLES %0d and %0d", first_count, round_cycles_kept);
  endtask

  // Gates that share inputs: squares, ADD of an input with itself, and one input read by a
  // PASS, an ADD and a MUL gate, over a few inputs only
  function automatic void wire_shared_inputs(gkr_layer layer);
    int pool;
    int x;
    pool = layer.gates() < 4 ? layer.gates() : 4;
    for (int g = 0; g < layer.outputs(); g++) begin
      layer.kind[g] = g % 4 == 0 ? KIND_MUL : 2'($urandom_range(1, 3));
      layer.in0[g]  = 8'($urandom_range(0, pool - 1));
      layer.in1[g]  = 8'($urandom_range(0, pool - 1));
      if (g % 8 == 1)
        layer.in1[g] = layer.in0[g];
      if (layer.kind[g] == KIND_PASS)
        layer.in1[g] = 8'($urandom_range(layer.gates(), 255));
    end
    x = $urandom_range(0, pool - 1);
    layer.kind[0] = KIND_MUL;
    layer.in0[0]  = 8'(x);
    layer.in1[0]  = 8'(x);
    layer.kind[1] = KIND_PASS;
    layer.in0[1]  = 8'(x);
    layer.kind[2] = KIND_ADD;
    layer.in0[2]  = 8'(x);
    layer.in1[2]  = 8'(x);
    layer.kind[3] = KIND_MUL;
    layer.in0[3]  = 8'((x + 1) % pool);
    layer.in1[3]  = 8'(x);
  endfunction

  // Layers of each kind and mix, with one claim or two
  task automatic test_kinds();
    gkr_layer layer;
    int       mixes [6][3] = '{'{100, 0, 0}, '{0, 100, 0}, '{0, 0, 50}, '{0, 0, 0}, '{40, 30, 20},
                               '{0, 60, 40}};
    string    names [6]    = '{"all MUL", "all ADD", "PASS and NONE", "all NONE", "mixed",
                               "ADD and PASS"};

    default_policy();
    prompt_delay = -1;

    foreach (mixes[i]) begin
      layer = new($urandom_range(5, 6), $urandom_range(2, 4), $urandom_range(2, 4));
      layer.randomize_all(mixes[i][0], mixes[i][1], mixes[i][2]);
      layer.rho = i % 2 == 0 ? random_nonzero() : 64'h0;
      $display("kinds: %s, c %0d s %0d t %0d, %0s", names[i], layer.c, layer.s, layer.t,
               layer.rho == 0 ? "one claim" : "two claims");
      run_layer(layer);
    end

    for (int i = 0; i < 2; i++) begin
      layer = new(5, 3, 4 + i);
      layer.randomize_all(0, 0, 0);
      wire_shared_inputs(layer);
      layer.rho = random_nonzero();
      $display("kinds: shared inputs, c %0d s %0d t %0d", layer.c, layer.s, layer.t);
      run_layer(layer);
    end
  endtask

  task automatic test_chain();
    gkr_layer layers [5];
    gkr_layer fresh;
    gkr_layer follower;
    int       gate_bits [5] = '{3, 2, 4, 2, 3};
    int       output_bits;

    default_policy();
    prompt_delay = -1;

    // No completed layer since the core reset
    reg_write(ADDR_SHAPE, shape_word(6, 2, 3));
    refused_start(CTRL_ENABLE | CTRL_START | CTRL_CHAIN, ERROR_CHAIN);
    clear_errors();

    // A circuit of five layers, each fed by the next
    output_bits = 2;
    for (int i = 0; i < 5; i++) begin
      layers[i] = new(6, gate_bits[i], output_bits);
      random_mix(layers[i]);
      output_bits = gate_bits[i];
    end
    for (int i = 3; i >= 0; i--)
      layers[i].take_outputs_of(layers[i + 1]);

    run_layer(layers[0]);

    // Shapes that do not continue the last layer
    reg_write(ADDR_SHAPE, shape_word(7, 2, 3));
    refused_start(CTRL_ENABLE | CTRL_START | CTRL_CHAIN, ERROR_CHAIN);
    reg_write(ADDR_SHAPE, shape_word(6, 2, 2));
    refused_start(CTRL_ENABLE | CTRL_START | CTRL_CHAIN, ERROR_CHAIN);
    clear_errors();

    // Two claims each, rho offered early, late or at once
    for (int i = 1; i < 5; i++) begin
      layers[i].chain_from(layers[i - 1], random_nonzero());
      early_percent = i == 2 ? 100 : 0;
      late_percent  = i == 3 ? 100 : 0;
      $display("chain: layer %0d c %0d s %0d t %0d", i, layers[i].c, layers[i].s, layers[i].t);
      run_layer(layers[i], 1'b1);
    end
    early_percent = 0;
    late_percent  = 0;

    // A loaded layer becomes the next chain's source
    fresh = new(5, 3, 2);
    random_mix(fresh);
    follower = new(5, 2, 3);
    random_mix(follower);
    fresh.take_outputs_of(follower);
    run_layer(fresh);
    reg_write(ADDR_SHAPE, shape_word(5, 2, 2));
    refused_start(CTRL_ENABLE | CTRL_START | CTRL_CHAIN, ERROR_CHAIN);
    follower.chain_from(fresh, random_nonzero());
    run_layer(follower, 1'b1);
    clear_errors();
  endtask

  task automatic test_backpressure();
    gkr_layer layer;
    gkr_layer follower;

    default_policy();
    busy_policy();
    traffic_shapes = 1'b0;
    traffic_on = 1'b1;
    fork
      axi_traffic();
    join_none

    // A load offered before START
    preload = 1'b1;
    layer = random_layer(256);
    run_layer(layer);
    preload = 1'b0;

    for (int i = 0; i < 5; i++) begin
      layer = random_layer(512);
      if (i == 2) begin
        early_percent = 70;
        late_percent  = 0;
      end
      if (i == 3) begin
        early_percent = 0;
        late_percent  = 70;
        late_min      = 100;
        late_max      = 600;
      end
      if (i == 4)
        busy_policy();
      load_block = i == 1;
      start_layer(layer);
      if (i == 1)
        probe_load_status();
      if (i >= 1) begin
        for (int j = 0; j < 3; j++)
          probe_result_status();
      end
      finish_layer(layer);
    end

    // A chained layer whose load waits at the port from before START, and so before its rho
    follower = new(layer.c, $urandom_range(1, 9 - layer.c), layer.s);
    random_mix(follower);
    follower.chain_from(layer, random_nonzero());
    preload = 1'b1;
    run_layer(follower);
    preload = 1'b0;
    stop_traffic();
  endtask

  task automatic test_axi();
    gkr_layer  layer;
    gkr_layer  next;
    bit [31:0] data;
    bit [31:0] status;
    bit [31:0] rounds;
    bit [1:0]  response;
    bit        done;
    bit [11:0] unmapped [6] = '{12'h024, 12'h028, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    int        bad_shapes [9][3] = '{'{3, 1, 1}, '{13, 0, 1}, '{15, 1, 1}, '{4, 0, 1}, '{4, 9, 1},
                                     '{4, 1, 0}, '{4, 1, 9}, '{10, 4, 2}, '{12, 2, 1}};

    default_policy();

    // Reset values
    check_reg(ADDR_ID, TILE_ID);
    check_reg(ADDR_CTRL, 32'h0);
    check_reg(ADDR_SHAPE, 32'h0);
    check_reg(ADDR_STATUS, 32'h0, 32'h7);
    check_reg(ADDR_ERROR, 32'h0);
    check_reg(ADDR_LAYERS, 32'h0);
    check_reg(ADDR_ROUNDS, 32'h0);
    check_reg(ADDR_SCRATCH, 32'h0);
    check_reg(ADDR_ROUND_CYCLES, 32'h0);

    // Write orders and byte strobes
    for (int order = 0; order < 3; order++) begin
      write_order = order;
      response_delay_max = 2 * order;
      reg_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
      check_reg(ADDR_SCRATCH, 32'hFFFF_FFFF);
      reg_write(ADDR_SCRATCH, 32'h1234_5678, 4'b0101);
      check_reg(ADDR_SCRATCH, 32'hFF34_FF78);
      reg_write(ADDR_SCRATCH, 32'hABCD_0000, 4'b1000);
      check_reg(ADDR_SCRATCH, 32'hAB34_FF78);
      reg_write(ADDR_SCRATCH, 32'h0, 4'b0000);
      check_reg(ADDR_SCRATCH, 32'hAB34_FF78);
      reg_write(ADDR_SHAPE, 32'hFFFF_FFFF);
      check_reg(ADDR_SHAPE, SHAPE_MASK);
      reg_write(ADDR_SHAPE, shape_word(5, 2, 3), 4'b0010);
      check_reg(ADDR_SHAPE, 32'h000F_020F);
      reg_write(ADDR_SHAPE, shape_word(5, 2, 3), 4'b0101);
      check_reg(ADDR_SHAPE, shape_word(5, 2, 3));
    end
    write_order = 3;
    response_delay_max = 3;

    // CTRL reads the core's ENABLE, START as 0 and the kept CHAIN
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_CHAIN);
    wait_cycles(8);
    check_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_CHAIN);
    check_reg(ADDR_STATUS, 32'h4, 32'h7);
    reg_write(ADDR_CTRL, 32'h0, 4'b0000);
    wait_cycles(8);
    check_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_CHAIN);
    reg_write(ADDR_CTRL, 32'hFFFF_FFF8);
    wait_cycles(8);
    check_reg(ADDR_CTRL, 32'h0);
    check_reg(ADDR_STATUS, 32'h0, 32'h7);

    // START while disabled is not taken
    reg_write(ADDR_SHAPE, shape_word(5, 2, 3));
    refused_start(CTRL_START, -1);

    // Read-only registers keep their values
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_LAYERS, 32'hFFFF_FFFF);
    reg_write(ADDR_ROUNDS, 32'hFFFF_FFFF);
    reg_write(ADDR_ROUND_CYCLES, 32'hFFFF_FFFF);
    check_reg(ADDR_ID, TILE_ID);
    check_reg(ADDR_STATUS, 32'h0, 32'h7);
    check_reg(ADDR_LAYERS, 32'h0);
    check_reg(ADDR_ROUNDS, 32'h0);
    check_reg(ADDR_ROUND_CYCLES, 32'h0);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 1'b0, response, done);
      if (!done || response != RESP_SLVERR)
        fail($sformatf("write to unmapped %h answered %b", unmapped[i], response));
      axi_read(unmapped[i], 1'b0, data, response, done);
      if (!done || response != RESP_SLVERR || data != 0)
        fail($sformatf("read of unmapped %h answered %b with %h", unmapped[i], response, data));
    end
    check_kept_registers();
    check_reg(ADDR_ERROR, 32'h0);

    // A read and a write together
    for (int i = 0; i < 6; i++) begin
      data = $urandom;
      fork
        reg_write(ADDR_SCRATCH, data);
        check_reg(i % 2 == 1 ? ADDR_SHAPE : ADDR_ID, i % 2 == 1 ? shadow_shape : TILE_ID);
      join
      check_reg(ADDR_SCRATCH, data);
      fork
        reg_write(ADDR_SCRATCH, ~data);
        begin
          bit [31:0] seen;
          reg_read(ADDR_SCRATCH, seen);
          if (seen != data && seen != ~data)
            fail($sformatf("SCRATCH read during its write gives %h", seen));
        end
      join
    end

    // Illegal shapes
    foreach (bad_shapes[i]) begin
      reg_write(ADDR_SHAPE, shape_word(bad_shapes[i][0], bad_shapes[i][1], bad_shapes[i][2]));
      refused_start(CTRL_ENABLE | CTRL_START, ERROR_SHAPE);
      if (i % 3 == 2)
        clear_errors();
    end

    // ERROR is write-1-to-clear
    reg_write(ADDR_SHAPE, shape_word(3, 1, 1));
    refused_start(CTRL_ENABLE | CTRL_START, ERROR_SHAPE);
    reg_write(ADDR_SHAPE, shape_word(5, 1, 1));
    refused_start(CTRL_ENABLE | CTRL_START | CTRL_CHAIN, ERROR_CHAIN);
    reg_write(ADDR_ERROR, 32'h0);
    check_reg(ADDR_ERROR, {28'h0, expected_error});
    reg_write(ADDR_ERROR, 32'h1F, 4'b0000);
    check_reg(ADDR_ERROR, {28'h0, expected_error});
    reg_write(ADDR_ERROR, 32'h1 << ERROR_CHAIN);
    check_reg(ADDR_ERROR, 32'h1 << ERROR_SHAPE);
    clear_errors();

    // A layer with register traffic: SHAPE for the next, START while busy,
    // status reads, and a stall with ENABLE 0 during the load and in a round
    busy_policy();
    layer = new(6, 3, 3);
    layer.randomize_all(30, 30, 25);
    next = random_layer(256);
    start_layer(layer, 1'b0, 1'b1, 1'b1);
    reg_write(ADDR_SHAPE, shape_word(next.c, next.s, next.t));
    check_reg(ADDR_STATUS, 32'h5, 32'h5);
    check_reg(ADDR_LAYERS, 32'h0);
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
    expected_error[ERROR_BUSY] = 1'b1;
    wait_cycles(8);
    check_reg(ADDR_ERROR, {28'h0, expected_error});

    wait_cycles(30);
    reg_write(ADDR_CTRL, 32'h0);
    wait_cycles(200);
    check_reg(ADDR_STATUS, 32'h1, 32'h5);
    check_reg(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CTRL, CTRL_ENABLE);

    while (round_beats_seen < 2 && expected_beats.size() > 0)
      wait_cycles(1);
    reg_write(ADDR_CTRL, 32'h0);
    wait_cycles(300);
    check_reg(ADDR_STATUS, 32'h1, 32'h5);
    reg_read(ADDR_ROUNDS, rounds);
    if (rounds > layer.rounds())
      fail($sformatf("ROUNDS reads %0d during the first layer", rounds));
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    finish_layer(layer);
    clear_errors();

    // The SHAPE written during the last layer applies now
    default_policy();
    start_layer(next, 1'b0, 1'b0);
    finish_layer(next);
    reg_read(ADDR_STATUS, status);
    if (status[2:0] != 3'b100)
      fail($sformatf("STATUS %h after the layers", status));
  endtask

  // rst_n in mid-traffic: 0 load, 1 round, 2 result waiting, 3 tile waiting for a challenge,
  // 4 challenge waiting at the port, 5 final beat waiting, 6 K* formation, 7 lane rounds,
  // 8 gate phase 1, 9 gate phase 2, 10 to 12 the lanes' BIND writes after round 0
  task automatic core_reset_case(int scenario, real offset_ns, bit from_falling);
    gkr_layer layer;
    gkr_layer after;
    int       start_transfers;

    default_policy();
    reg_write(ADDR_SCRATCH, $urandom);
    reg_write(ADDR_SHAPE, shape_word(3, 1, 1));
    refused_start(CTRL_ENABLE | CTRL_START, ERROR_SHAPE);

    layer = new(6, scenario < 6 ? 2 : 3, 3);
    layer.randomize_all(30, 30, 25);
    if (scenario == 3) begin
      late_percent = 100;
      late_min = 200;
      late_max = 300;
    end
    if (scenario == 4)
      early_percent = 100;
    start_transfers = load_transfers;
    start_layer(layer);
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_CHAIN);

    case (scenario)
      0: while (load_transfers - start_transfers < layer.load_beats() / 2)
           wait_cycles(1);
      1: begin
        while (challenges_taken < 1)
          wait_cycles(1);
        wait_cycles($urandom_range(2, 20));
      end
      2: begin
        while (round_beats_seen < 2)
          wait_cycles(1);
        #(drive_ns / 2.0);
        result_block = 1'b1;
        while (result_valid !== 1'b1)
          wait_cycles(1);
        wait_cycles(3);
      end
      3: begin
        while (challenge_ready !== 1'b1)
          wait_cycles(1);
        wait_cycles(3);
      end
      4: begin
        while (challenges_taken < 2)
          wait_cycles(1);
        wait_cycles(3);
      end
      5: begin
        while (round_beats_seen < layer.rounds())
          wait_cycles(1);
        #(drive_ns / 2.0);
        result_block = 1'b1;
        while (result_valid !== 1'b1)
          wait_cycles(1);
        wait_cycles(2);
      end
      6: wait_for_phase(layer, AIM_PRODUCT_TABLE);
      7: wait_for_phase(layer, AIM_LANE_ROUNDS);
      8: wait_for_phase(layer, AIM_FIRST_INPUT);
      9: wait_for_phase(layer, AIM_SECOND_INPUT);
      default: wait_for_phase(layer, AIM_BIND_WRITE, 3 * (scenario - 9));
    endcase

    // Register reads and writes go on across the reset
    offer_pending();
    traffic_on = 1'b1;
    fork
      axi_traffic();
    join_none
    core_reset_pulse(offset_ns, from_falling);
    result_block = 1'b0;
    if (load_valid !== 1'b1 || challenge_valid !== 1'b1)
      fail("bench: no transfer offered across the reset");
    wait_cycles(8);
    stop_traffic();
    check_core_cleared();
    withdraw_pending();
    if (scenario == 1) begin
      reg_write(ADDR_SHAPE, shape_word(layer.c, layer.s, layer.t));
      refused_start(CTRL_ENABLE | CTRL_START | CTRL_CHAIN, ERROR_CHAIN);
    end

    after = random_layer(256);
    run_layer(after);
  endtask

  // A CTRL write of ENABLE and START with rst_n released some cycles after the write is
  // issued, so that its handshake falls before, in and after the last cycles of the reset: the
  // layer starts, or the write is lost whole, and ENABLE alone then opens no load
  int starts_across_release = 0;
  int starts_lost_in_reset  = 0;

  task automatic start_across_release(int release_cycles);
    bit [31:0] status;
    bit [1:0]  response;
    bit        done;

    default_policy();
    reg_write(ADDR_SHAPE, shape_word(4, 1, 1));
    reg_write(ADDR_CTRL, 32'h0);
    core_checks = 1'b0;
    @(posedge clk);
    #(drive_ns);
    rst_n = 1'b0;
    on_core_reset();
    wait_cycles(8);
    fork
      axi_write(ADDR_CTRL, CTRL_ENABLE | CTRL_START, 4'hF, 1'b0, response, done);
      begin
        wait_cycles(release_cycles);
        #(drive_ns);
        rst_n = 1'b1;
      end
    join
    wait_cycles(20);
    reg_read(ADDR_STATUS, status);
    $display("reset_core: rst_n released %0d cycles after a START was issued, STATUS %h", release_cycles, status);
    if (status[2:0] == 3'b111) begin
      starts_across_release++;
    end else if (status[2:0] == 3'b000) begin
      starts_lost_in_reset++;
      reg_write(ADDR_CTRL, CTRL_ENABLE);
      repeat (40) begin
        @(posedge clk);
        if (load_ready !== 1'b0)
          fail($sformatf("load_ready after ENABLE alone, rst_n having been released %0d cycles after a START was issued", release_cycles));
      end
    end else begin
      fail($sformatf("STATUS %h with rst_n released %0d cycles after a START was issued", status, release_cycles));
    end

    // A clean reset before the next case
    @(posedge clk);
    #(drive_ns);
    rst_n = 1'b0;
    on_core_reset();
    wait_cycles(8);
    #(drive_ns);
    rst_n = 1'b1;
    wait_cycles(4);
    core_checks = 1'b1;
    check_core_cleared();
  endtask

  task automatic test_reset_core();
    real offsets [13] = '{0.08, 0.35, 0.1, 0.4, 0.7, 0.2, 0.15, 0.6, 0.3, 0.05, 0.25, 0.5, 0.1};
    bit  falling [13] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1};
    gkr_layer layer;

    // ROUND_CYCLES is set here and cleared by the first reset
    layer = new(8, 5, $urandom_range(1, 6));
    layer.randomize_all(30, 30, 25);
    run_layer(layer);
    for (int scenario = 0; scenario < 13; scenario++) begin
      $display("reset_core: case %0d, offset %0.2f of the period after a %0s clk edge", scenario,
               offsets[scenario], falling[scenario] ? "falling" : "rising");
      core_reset_case(scenario, offsets[scenario] * period_ns, falling[scenario]);
    end
    for (int cycles = 0; cycles < 10; cycles++)
      start_across_release(cycles);
    if (starts_across_release == 0 || starts_lost_in_reset == 0)
      fail($sformatf("bench: START across the release taken %0d times and lost %0d times",
                     starts_across_release, starts_lost_in_reset));
    layer = random_layer(256);
    run_layer(layer);
  endtask

  task automatic test_reset_axi();
    gkr_layer layer;
    gkr_layer after;

    default_policy();
    reg_write(ADDR_SHAPE, shape_word(3, 1, 1));
    refused_start(CTRL_ENABLE | CTRL_START, ERROR_SHAPE);

    busy_policy();
    late_percent = 40;
    layer = new(6, 3, 3);
    layer.randomize_all(30, 30, 25);
    start_layer(layer);
    response_delay_max = 3;
    write_order = 3;
    traffic_on = 1'b1;
    fork
      axi_traffic();
    join_none

    for (int i = 0; i < 8; i++) begin
      wait_cycles($urandom_range(20, 120));
      axi_reset_pulse((0.1 + 0.1 * i) * period_ns, i % 2 == 1, i % 3);
    end
    stop_traffic();

    // A CTRL write that leaves the core as it is, cut by the reset at each step of its crossing
    for (int step = 0; step < 6; step++) begin
      longint handshake;
      bit [1:0] response;
      bit       done;
      handshake = write_cycle;
      fork
        axi_write(ADDR_CTRL, CTRL_ENABLE | CTRL_CHAIN, 4'hF, 1'b0, response, done);
        begin
          while (write_cycle == handshake)
            wait_cycles(1);
          wait_cycles(step / 2);
          axi_reset_pulse(0.3 * period_ns, step % 2 == 1, 2);
        end
      join
      check_reg(ADDR_CTRL, CTRL_ENABLE);
    end
    finish_layer(layer);

    // Register file contents after the reset
    axi_reset_pulse(0.3 * period_ns, 1'b0, 2);
    check_reg(ADDR_SHAPE, 32'h0);
    check_reg(ADDR_SCRATCH, 32'h0);
    check_reg(ADDR_CTRL, CTRL_ENABLE);
    check_reg(ADDR_STATUS, 32'h4, STATUS_MASK);
    check_reg(ADDR_ERROR, {28'h0, expected_error});

    // One reset in each phase of a layer, which goes on to its end
    default_policy();
    layer = new(6, 3, 3);
    layer.randomize_all(30, 30, 25);
    start_layer(layer);
    for (int aim = AIM_PRODUCT_TABLE; aim <= AIM_SECOND_INPUT; aim++) begin
      wait_for_phase(layer, aim);
      axi_reset_pulse((0.15 + 0.2 * aim) * period_ns, aim % 2 == 1, aim % 3);
    end
    finish_layer(layer);
    check_reg(ADDR_SHAPE, 32'h0);

    default_policy();
    after = random_layer(256);
    run_layer(after);
  endtask

  task automatic test_reset_all();
    gkr_layer layer;
    gkr_layer after;
    real      offset;

    for (int i = 0; i < 3; i++) begin
      busy_policy();
      response_delay_max = 2;
      write_order = 3;
      layer = random_layer(512);
      start_layer(layer);
      traffic_on = 1'b1;
      fork
        axi_traffic();
      join_none
      wait_cycles($urandom_range(40, 400));
      offer_pending();

      // Together, each at its minimum length
      offset = (0.05 + 0.3 * i) * period_ns;
      @(posedge axi_clk);
      #(offset);
      traffic_hold = 1'b1;
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      test_rst_n = 1'b0;
      on_core_reset();
      on_axi_reset();
      fork
        begin
          #(8 * period_ns);
          rst_n = 1'b1;
        end
        begin
          #(8 * period_ns);
          while (write_busy || read_busy)
            #(period_ns / 8.0);
          axi_rst_n = 1'b1;
          check_reg(ADDR_ID, TILE_ID);
        end
        begin
          #(10.0);
          @(negedge test_clk);
          test_rst_n = 1'b1;
        end
      join
      stop_traffic();
      traffic_hold = 1'b0;
      result_block = 1'b0;
      wait_cycles(8);

      check_core_cleared();
      check_reg(ADDR_CTRL, 32'h0);
      check_reg(ADDR_SHAPE, 32'h0);
      check_reg(ADDR_SCRATCH, 32'h0);
      withdraw_pending();

      default_policy();
      after = random_layer(256);
      run_layer(after);
    end
  endtask

  task automatic test_reset_test();
    gkr_layer layer;
    bit       pulsing;

    busy_policy();
    reg_write(ADDR_SCRATCH, 32'h5A5A_A5A5);
    layer = new(6, 3, 3);
    layer.randomize_all(30, 30, 25);
    start_layer(layer);
    traffic_on = 1'b1;
    pulsing = 1'b1;
    fork
      axi_traffic();
      while (pulsing) begin
        #($urandom_range(5, 40) * 1.0);
        test_reset_pulse($urandom_range(4, 8));
      end
    join_none
    finish_layer(layer);
    pulsing = 1'b0;
    stop_traffic();
    wait (test_rst_n === 1'b1);

    // One reset in each phase of a layer, which goes on to its end
    default_policy();
    layer = new(6, 3, 3);
    layer.randomize_all(30, 30, 25);
    start_layer(layer);
    for (int aim = AIM_PRODUCT_TABLE; aim <= AIM_SECOND_INPUT; aim++) begin
      wait_for_phase(layer, aim);
      test_reset_pulse(4 + aim);
    end
    finish_layer(layer);

    // A whole layer with the slot generator held in reset
    @(negedge test_clk);
    test_rst_n = 1'b0;
    layer = random_layer(512);
    run_layer(layer);
    @(negedge test_clk);
    test_rst_n = 1'b1;
    check_kept_registers();
    check_reg(ADDR_STATUS, 32'h4, STATUS_MASK);
  endtask

  // Switches test_mode while clk, axi_clk and the slot clocks are low, so that no clock mux
  // passes a short pulse
  task automatic set_test_mode(bit mode);
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
    #(drive_ns);
    test_mode = mode;
  endtask

  // Scan shift for the power of slot 0, then a layer in func mode. Only that layer is checked,
  // because the RTL has no scan chains and its scan_out reads 0.
  task automatic test_shift_slot();
    gkr_layer layer;
    int       edge_count;
    int       slot;
    real      slot_edge_ns;
    real      window_from_ns;
    real      window_to_ns;

    core_checks = 1'b0;
    axi_checks  = 1'b0;
    @(negedge test_clk);
    test_rst_n = 1'b0;
    repeat (2)
      @(negedge test_clk);
    set_test_mode(1'b1);
    scan_en = 1'b1;
    scan_in = 41'({$urandom, $urandom});
    repeat (4)
      @(negedge test_clk);
    test_rst_n = 1'b1;

    // Rising edge 0 samples the release, and slot k pulses on edges 2 + k + 4m. The shift
    // ends after a pulse of slot 3.
    slot = -1;
    slot_edge_ns = 0.0;
    edge_count = 0;
    do begin
      @(posedge test_clk);
      if (edge_count >= 2) begin
        slot = (edge_count - 2) % 4;
        if (slot == 0 && edge_count < 380)
          slot_edge_ns = $realtime;
        @(negedge test_clk);
        scan_in = (scan_in & ~SLOT_CHAINS[slot]) | (41'({$urandom, $urandom}) & SLOT_CHAINS[slot]);
      end
      edge_count++;
    end while (edge_count < 400 || slot != 3);

    // The window holds the rise and fall of one slot 0 pulse and no edge of another slot
    window_from_ns = slot_edge_ns - 0.625;
    window_to_ns   = slot_edge_ns + 1.875;
    $display("FIGURE shift_from_ns %0.3f", window_from_ns);
    $display("FIGURE shift_to_ns %0.3f", window_to_ns);
    // A whole slot period from the same start holds one pulse of each slot
    $display("FIGURE shift_period_from_ns %0.3f", window_from_ns);
    $display("FIGURE shift_period_to_ns %0.3f", window_from_ns + 4 * 2.5);

    // Func mode and a small layer
    scan_en = 1'b0;
    scan_in = '0;
    test_rst_n = 1'b0;
    repeat (2)
      @(negedge test_clk);
    set_test_mode(1'b0);

    power_on_reset();
    check_core_cleared();
    default_policy();
    layer = new(5, 2, 3);
    layer.randomize_all(30, 30, 25);
    run_layer(layer);
  endtask

  task automatic test_errors();
    gkr_layer layer;
    int       index;

    default_policy();
    prompt_delay = -1;

    // Inputs past the gates in entries whose kind reads them: each such gate is left out whole
    layer = new(5, 3, 4);
    layer.randomize_all(30, 30, 25);
    layer.kind[0] = KIND_PASS;
    layer.in0[0]  = 8'd200;
    layer.kind[1] = KIND_ADD;
    layer.in0[1]  = 8'd3;
    layer.in1[1]  = 8'd9;
    layer.kind[2] = KIND_ADD;
    layer.in0[2]  = 8'd8;
    layer.in1[2]  = 8'd1;
    layer.kind[3] = KIND_MUL;
    layer.in0[3]  = 8'd2;
    layer.in1[3]  = 8'd255;
    layer.kind[4] = KIND_MUL;
    layer.in0[4]  = 8'd12;
    layer.in1[4]  = 8'd2;
    layer.kind[5] = KIND_MUL;
    layer.in0[5]  = 8'd2;
    layer.in1[5]  = 8'd3;
    run_layer(layer);
    if (!layer.wiring_error)
      fail("model: no wiring error");
    clear_errors();

    // A lone MUL gate past the gates among linear ones
    layer = new(6, 2, 3);
    layer.randomize_all(0, 60, 30);
    layer.kind[5] = KIND_MUL;
    layer.in0[5]  = 8'd1;
    layer.in1[5]  = 8'($urandom_range(4, 255));
    run_layer(layer);
    if (!layer.wiring_error)
      fail("model: no wiring error");
    clear_errors();

    // Inputs past the gates only where no kind reads them
    layer = new(5, 3, 3);
    layer.randomize_all(30, 30, 25);
    layer.kind[0] = KIND_PASS;
    layer.in0[0]  = 8'd2;
    layer.in1[0]  = 8'd255;
    layer.kind[1] = KIND_NONE;
    layer.in0[1]  = 8'd100;
    layer.in1[1]  = 8'd8;
    run_layer(layer);
    if (layer.wiring_error)
      fail("model: wiring error where none is expected");

    // ERROR bit 4 is reserved: a MUL layer leaves it 0, and writing it changes nothing
    reg_write(ADDR_ERROR, 32'h10);
    check_reg(ADDR_ERROR, 32'h0);

    // A corrupted word in the bench's copy of a copy round's, the CLAIM and a gate phase 2 beat.
    // The run passes only if the model comparison and the verifier both reject it.
    for (int i = 0; i < 3; i++) begin
      layer = new(6, 3, 3);
      layer.randomize_all(40, 30, 20);
      layer.rho = random_nonzero();
      index = i == 0 ? 0 : i == 1 ? layer.claim_index() : layer.claim_index() + 2;
      corrupt_index   = index;
      corrupt_word    = corruption_word(layer, index);
      rejections       = 0;
      model_rejection  = 1'b0;
      verifier_verdict = "";
      run_layer(layer);
      corrupt_index = -1;
      if (!corrupt_seen)
        fail($sformatf("bench: the %s to corrupt was not received", beat_name(layer, index)));
      else if (!model_rejection || verifier_verdict == "")
        fail($sformatf("word %0d of the %s corrupted and passed the %s", corrupt_word, beat_name(layer, index),
                       model_rejection ? "verifier" : "model comparison"));
      else
        $display("errors: word %0d of the %s corrupted, rejected by the model comparison and %0d verifier checks, first %s",
                 corrupt_word, beat_name(layer, index), rejections - 1, verifier_verdict);
    end

    // The tile goes on as before
    layer = random_layer(512);
    run_layer(layer);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : watchdog
    real limit_us;
    limit_us = 400.0;
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin : main
    string test;
    string message;
    int    second_seed;

    rst_n      = 1'b0;
    axi_rst_n  = 1'b0;
    test_rst_n = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    message = self_test();
    if (message != "")
      fail({"model self-test: ", message});

    power_on_reset();

    case (test)
      "workload":     test_workload();
      "shapes":       test_shapes();
      "kinds":        test_kinds();
      "chain":        test_chain();
      "backpressure": begin
        test_backpressure();
        if ($value$plusargs("second_seed=%d", second_seed)) begin
          void'($urandom(second_seed));
          test_backpressure();
        end
      end
      "axi":          test_axi();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "reset_all":    test_reset_all();
      "reset_test":   test_reset_test();
      "shift_slot":   test_shift_slot();
      "errors":       test_errors();
      default:        fail({"unknown test ", test});
    endcase

    wait_cycles(20);
    $display("%s: %0d cycles, %0d layers started since the last core reset", test, cycle, layers_started);
    finish_run();
  end

endmodule
