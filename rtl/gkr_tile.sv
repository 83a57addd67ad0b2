// ============================================================================
// gkr_tile.sv : GKR sumcheck prover tile
// ============================================================================

module gkr_tile
    import tile_package::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axi_clk,
    input  logic         axi_rst_n,
    input  logic         test_clk,
    input  logic         test_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [40:0]  scan_in,
    output logic [40:0]  scan_out,
    input  logic [255:0] load_data,
    input  logic         load_valid,
    output logic         load_ready,
    output logic [255:0] result_data,
    output logic         result_valid,
    input  logic         result_ready,
    input  logic [63:0]  challenge_data,
    input  logic         challenge_valid,
    output logic         challenge_ready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [11:0]  s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready
);

    // Clock edges from a lane operation on bc to its last bank read
    localparam int EVAL_READ_LATENCY    = 3;
    localparam int PRODUCT_READ_LATENCY = 5;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic [3:0] partition_clock;
    logic       core_clock;
    logic       register_clock;
    logic       core_reset_n;
    logic       core_port_enable;
    logic       register_reset_n;

    clock_control u_clock_control (
        .clk                  (clk),
        .axi_clk              (axi_clk),
        .test_clk             (test_clk),
        .rst_n                (rst_n),
        .axi_rst_n            (axi_rst_n),
        .test_rst_n           (test_rst_n),
        .test_mode            (test_mode),
        .partition_clock      (partition_clock),
        .core_clock           (core_clock),
        .register_clock       (register_clock),
        .core_reset_n         (core_reset_n),
        .core_port_enable     (core_port_enable),
        .register_reset_n     (register_reset_n)
    );

    // Top scan chains are stitched after placement
    assign scan_out[40:32] = '0;

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    logic        start_request;
    logic        enable_set_request;
    logic        enable_clear_request;
    logic        error_clear_request;
    logic [3:0]  error_clear_mask;
    logic        chain;
    logic [3:0]  shape_copy_bits;
    logic [3:0]  shape_gate_bits;
    logic [3:0]  shape_output_bits;
    logic        enabled;
    logic        loading;
    logic [7:0]  round_index;
    logic [2:0]  round_phase;
    logic [18:0] status;
    logic [3:0]  error;
    logic [31:0] layers;
    logic [31:0] rounds;
    logic [15:0] round_cycles;

    axil_regs u_axil_regs (
        .clk                  (register_clock),
        .reset_n              (register_reset_n),
        .s_axi_awaddr         (s_axi_awaddr),
        .s_axi_awvalid        (s_axi_awvalid),
        .s_axi_awready        (s_axi_awready),
        .s_axi_wdata          (s_axi_wdata),
        .s_axi_wstrb          (s_axi_wstrb),
        .s_axi_wvalid         (s_axi_wvalid),
        .s_axi_wready         (s_axi_wready),
        .s_axi_bresp          (s_axi_bresp),
        .s_axi_bvalid         (s_axi_bvalid),
        .s_axi_bready         (s_axi_bready),
        .s_axi_araddr         (s_axi_araddr),
        .s_axi_arvalid        (s_axi_arvalid),
        .s_axi_arready        (s_axi_arready),
        .s_axi_rdata          (s_axi_rdata),
        .s_axi_rresp          (s_axi_rresp),
        .s_axi_rvalid         (s_axi_rvalid),
        .s_axi_rready         (s_axi_rready),
        .start_request        (start_request),
        .enable_set_request   (enable_set_request),
        .enable_clear_request (enable_clear_request),
        .error_clear_request  (error_clear_request),
        .error_clear_mask     (error_clear_mask),
        .chain                (chain),
        .shape_copy_bits      (shape_copy_bits),
        .shape_gate_bits      (shape_gate_bits),
        .shape_output_bits    (shape_output_bits),
        .enabled              (enabled),
        .status               (status),
        .error                (error),
        .layers               (layers),
        .rounds               (rounds),
        .round_cycles         (round_cycles)
    );

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         load_start;
    logic [11:0]  load_beats;
    logic         beat_valid;
    logic [255:0] beat_data;
    logic         beat_take;
    logic         result_beat_valid;
    logic [191:0] result_beat_data;
    logic [63:0]  result_tag;
    logic         result_accepted;
    logic         round_accepted;
    logic         challenge_open;
    logic         challenge_held;
    logic [63:0]  challenge_value;
    logic         challenge_take;

    load_port u_load_port (
        .clk        (core_clock),
        .reset_n     (core_reset_n),
        .port_enable (core_port_enable),
        .enabled     (enabled),
        .load_start (load_start),
        .load_beats (load_beats),
        .loading    (loading),
        .load_data  (load_data),
        .load_valid (load_valid),
        .load_ready (load_ready),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_take  (beat_take)
    );

    result_port u_result_port (
        .clk            (core_clock),
        .reset_n        (core_reset_n),
        .port_enable    (core_port_enable),
        .beat_valid     (result_beat_valid),
        .beat_data      ({result_tag, result_beat_data}),
        .accepted       (result_accepted),
        .round_accepted (round_accepted),
        .result_data    (result_data),
        .result_valid   (result_valid),
        .result_ready   (result_ready)
    );

    challenge_port u_challenge_port (
        .clk             (core_clock),
        .reset_n         (core_reset_n),
        .port_enable     (core_port_enable),
        .enabled         (enabled),
        .round_accepted  (round_accepted),
        .open            (challenge_open),
        .value_valid     (challenge_held),
        .value           (challenge_value),
        .value_take      (challenge_take),
        .challenge_data  (challenge_data),
        .challenge_valid (challenge_valid),
        .challenge_ready (challenge_ready)
    );

    // ------------------------------------------------------------------------
    // Sequencer and predicate unit
    // ------------------------------------------------------------------------

    logic [3:0]   copy_bits;
    logic [3:0]   gate_bits;
    logic [3:0]   output_bits;
    logic         claim_load;
    logic [4:0]   claim_slot;
    logic [63:0]  claim_value;
    logic         wiring_load;
    logic [7:0]   wiring_load_address;
    logic [31:0]  wiring_load_entry;
    logic         job_start;
    logic [4:0]   job_code;
    logic         job_busy;
    logic         wiring_error;
    logic         stream_start;
    logic [2:0]   stream_kind;
    logic [3:0]   stream_lane;
    logic         stream_idle;
    logic         stream_valid;
    logic [2:0]   stream_op;
    logic         stream_last;
    logic [7:0]   stream_address;
    logic [7:0]   stream_address_b;
    logic         stream_half;
    logic         stream_single;
    logic [3:0]   stream_select;
    logic [63:0]  stream_data;
    logic         stream_take;
    logic [2:0]   sink_mode;
    logic [3:0]   sink_lane;
    logic         sink_done;
    logic         sum_valid;
    logic [63:0]  sum0;
    logic [63:0]  sum1;
    logic [63:0]  sum2;

    logic [3:0]   ld_valid;
    logic         ld_sel;
    logic [7:0]   ld_addr;
    logic [255:0] ld_data;
    logic         bc_valid;
    logic [2:0]   bc_op;
    logic         bc_last;
    logic [7:0]   bc_addr;
    logic [7:0]   bc_addr_b;
    logic         bc_bank;
    logic         bc_half;
    logic [15:0]  bc_mask;
    logic [63:0]  bc_data;
    logic         ch_valid;
    logic [63:0]  ch_data;

    round_sequencer u_round_sequencer (
        .clk                  (core_clock),
        .reset_n              (core_reset_n),
        .start_request        (start_request),
        .enable_set_request   (enable_set_request),
        .enable_clear_request (enable_clear_request),
        .error_clear_request  (error_clear_request),
        .error_clear_mask     (error_clear_mask),
        .shape_copy_bits      (shape_copy_bits),
        .shape_gate_bits      (shape_gate_bits),
        .shape_output_bits    (shape_output_bits),
        .chain_request        (chain),
        .enabled              (enabled),
        .round_index          (round_index),
        .round_phase          (round_phase),
        .loading              (loading),
        .status               (status),
        .error                (error),
        .layers               (layers),
        .rounds               (rounds),
        .round_cycles         (round_cycles),
        .load_start           (load_start),
        .load_beats           (load_beats),
        .beat_valid           (beat_valid),
        .beat_data            (beat_data),
        .beat_take            (beat_take),
        .result_tag           (result_tag),
        .result_accepted      (result_accepted),
        .challenge_open       (challenge_open),
        .challenge_valid      (challenge_held),
        .challenge_value      (challenge_value),
        .challenge_take       (challenge_take),
        .copy_bits            (copy_bits),
        .gate_bits            (gate_bits),
        .output_bits          (output_bits),
        .claim_load           (claim_load),
        .claim_slot           (claim_slot),
        .claim_value          (claim_value),
        .wiring_load          (wiring_load),
        .wiring_load_address  (wiring_load_address),
        .wiring_load_entry    (wiring_load_entry),
        .job_start            (job_start),
        .job_code             (job_code),
        .job_busy             (job_busy),
        .wiring_error         (wiring_error),
        .stream_start         (stream_start),
        .stream_kind          (stream_kind),
        .stream_lane          (stream_lane),
        .stream_idle          (stream_idle),
        .stream_valid         (stream_valid),
        .stream_op            (stream_op),
        .stream_last          (stream_last),
        .stream_address       (stream_address),
        .stream_address_b     (stream_address_b),
        .stream_half          (stream_half),
        .stream_single        (stream_single),
        .stream_select        (stream_select),
        .stream_data          (stream_data),
        .stream_take          (stream_take),
        .sink_mode            (sink_mode),
        .sink_lane            (sink_lane),
        .sink_done            (sink_done),
        .ld_valid             (ld_valid),
        .ld_sel               (ld_sel),
        .ld_addr              (ld_addr),
        .ld_data              (ld_data),
        .bc_valid             (bc_valid),
        .bc_op                (bc_op),
        .bc_last              (bc_last),
        .bc_addr              (bc_addr),
        .bc_addr_b            (bc_addr_b),
        .bc_bank              (bc_bank),
        .bc_half              (bc_half),
        .bc_mask              (bc_mask),
        .bc_data              (bc_data),
        .ch_valid             (ch_valid),
        .ch_data              (ch_data)
    );

    predicate_unit u_predicate_unit (
        .clk                 (core_clock),
        .reset_n             (core_reset_n),
        .test_mode           (test_mode),
        .copy_bits           (copy_bits),
        .gate_bits           (gate_bits),
        .output_bits         (output_bits),
        .round_index         (round_index),
        .claim_load          (claim_load),
        .claim_slot          (claim_slot),
        .claim_value         (claim_value),
        .wiring_load         (wiring_load),
        .wiring_load_address (wiring_load_address),
        .wiring_load_entry   (wiring_load_entry),
        .job_start           (job_start),
        .job_code            (job_code),
        .challenge           (challenge_value),
        .job_busy            (job_busy),
        .wiring_error        (wiring_error),
        .stream_start        (stream_start),
        .stream_kind         (stream_kind),
        .stream_lane         (stream_lane),
        .stream_idle         (stream_idle),
        .stream_valid        (stream_valid),
        .stream_op           (stream_op),
        .stream_last         (stream_last),
        .stream_address      (stream_address),
        .stream_address_b    (stream_address_b),
        .stream_half         (stream_half),
        .stream_single       (stream_single),
        .stream_select       (stream_select),
        .stream_data         (stream_data),
        .stream_take         (stream_take),
        .sum_valid           (sum_valid),
        .sum0                (sum0),
        .sum1                (sum1),
        .sum2                (sum2),
        .sink_mode           (sink_mode),
        .sink_lane           (sink_lane),
        .sink_done           (sink_done),
        .beat_valid          (result_beat_valid),
        .beat_data           (result_beat_data)
    );

    // ------------------------------------------------------------------------
    // Partitions
    // ------------------------------------------------------------------------

    logic [3:0]  partition_reset_n;
    logic [3:0]  part_valid;
    logic [63:0] part_sum0 [4];
    logic [63:0] part_sum1 [4];
    logic [63:0] part_sum2 [4];

    // The partitions' reset registers run on the top's core clock, so that
    // in shift they sit on slot 0 with the top's chains that hold them.
    for (genvar k = 0; k < 4; k++) begin : g_partition_reset
        always_ff @(posedge core_clock) begin
            partition_reset_n[k] <= core_reset_n;
        end
    end

    gkr_partition u_part0 (
        .clk       (partition_clock[0]),
        .rst_n     (partition_reset_n[0]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[7:0]),
        .scan_out  (scan_out[7:0]),
        .ld_valid  (ld_valid[0]),
        .ld_sel    (ld_sel),
        .ld_addr   (ld_addr),
        .ld_data   (ld_data),
        .bc_valid  (bc_valid),
        .bc_op     (bc_op),
        .bc_last   (bc_last),
        .bc_addr   (bc_addr),
        .bc_addr_b (bc_addr_b),
        .bc_bank   (bc_bank),
        .bc_half   (bc_half),
        .bc_mask   (bc_mask[3:0]),
        .bc_data   (bc_data),
        .ch_valid  (ch_valid),
        .ch_data   (ch_data),
        .sum_valid (part_valid[0]),
        .sum_data0 (part_sum0[0]),
        .sum_data1 (part_sum1[0]),
        .sum_data2 (part_sum2[0])
    );

    gkr_partition u_part1 (
        .clk       (partition_clock[1]),
        .rst_n     (partition_reset_n[1]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[15:8]),
        .scan_out  (scan_out[15:8]),
        .ld_valid  (ld_valid[1]),
        .ld_sel    (ld_sel),
        .ld_addr   (ld_addr),
        .ld_data   (ld_data),
        .bc_valid  (bc_valid),
        .bc_op     (bc_op),
        .bc_last   (bc_last),
        .bc_addr   (bc_addr),
        .bc_addr_b (bc_addr_b),
        .bc_bank   (bc_bank),
        .bc_half   (bc_half),
        .bc_mask   (bc_mask[7:4]),
        .bc_data   (bc_data),
        .ch_valid  (ch_valid),
        .ch_data   (ch_data),
        .sum_valid (part_valid[1]),
        .sum_data0 (part_sum0[1]),
        .sum_data1 (part_sum1[1]),
        .sum_data2 (part_sum2[1])
    );

    gkr_partition u_part2 (
        .clk       (partition_clock[2]),
        .rst_n     (partition_reset_n[2]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[23:16]),
        .scan_out  (scan_out[23:16]),
        .ld_valid  (ld_valid[2]),
        .ld_sel    (ld_sel),
        .ld_addr   (ld_addr),
        .ld_data   (ld_data),
        .bc_valid  (bc_valid),
        .bc_op     (bc_op),
        .bc_last   (bc_last),
        .bc_addr   (bc_addr),
        .bc_addr_b (bc_addr_b),
        .bc_bank   (bc_bank),
        .bc_half   (bc_half),
        .bc_mask   (bc_mask[11:8]),
        .bc_data   (bc_data),
        .ch_valid  (ch_valid),
        .ch_data   (ch_data),
        .sum_valid (part_valid[2]),
        .sum_data0 (part_sum0[2]),
        .sum_data1 (part_sum1[2]),
        .sum_data2 (part_sum2[2])
    );

    gkr_partition u_part3 (
        .clk       (partition_clock[3]),
        .rst_n     (partition_reset_n[3]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[31:24]),
        .scan_out  (scan_out[31:24]),
        .ld_valid  (ld_valid[3]),
        .ld_sel    (ld_sel),
        .ld_addr   (ld_addr),
        .ld_data   (ld_data),
        .bc_valid  (bc_valid),
        .bc_op     (bc_op),
        .bc_last   (bc_last),
        .bc_addr   (bc_addr),
        .bc_addr_b (bc_addr_b),
        .bc_bank   (bc_bank),
        .bc_half   (bc_half),
        .bc_mask   (bc_mask[15:12]),
        .bc_data   (bc_data),
        .ch_valid  (ch_valid),
        .ch_data   (ch_data),
        .sum_valid (part_valid[3]),
        .sum_data0 (part_sum0[3]),
        .sum_data1 (part_sum1[3]),
        .sum_data2 (part_sum2[3])
    );

    cross_reduce u_cross_reduce (
        .clk        (core_clock),
        .reset_n    (core_reset_n),
        .part_valid (part_valid),
        .part_sum0  (part_sum0),
        .part_sum1  (part_sum1),
        .part_sum2  (part_sum2),
        .sum_valid  (sum_valid),
        .sum0       (sum0),
        .sum1       (sum1),
        .sum2       (sum2)
    );

    // ------------------------------------------------------------------------
    // Result budget
    // ------------------------------------------------------------------------

    // A copy round's result must be valid within 14 cycles of the round's
    // last bank read. That read comes EVAL_READ_LATENCY edges after a last
    // EVAL leaves bc, and PRODUCT_READ_LATENCY edges after a last PRODUCT,
    // whose second word is read 2 cycles after its first. A counter runs
    // from the read until result_valid, and a core reset, which aborts the
    // round, clears it. The check is for simulation alone, and judges
    // nothing until a core reset has acted (a gate-level run starts from
    // random register values) nor in test mode, where scan shifting fills
    // the registers with test data.
`ifndef SYNTHESIS
    logic        last_evaluation;
    logic        last_product;
    logic        last_read;
    int unsigned result_wait = 0;
    bit          checks_armed = 1'b0;
    logic        checks_off;

    // Armed once the reset has been seen low at seven edges in a row, which
    // a real reset gives (the interface asks eight cycles of rst_n) and a
    // register's random start value does not.
    int unsigned reset_edges = 0;

    always @(posedge core_clock) begin
        if (test_mode !== 1'b0) begin
            reset_edges <= 0;
            checks_armed <= 1'b0;
        end else if (core_reset_n === 1'b0) begin
            if (reset_edges < 6) begin
                reset_edges <= reset_edges + 1;
            end else begin
                checks_armed <= 1'b1;
            end
        end else begin
            reset_edges <= 0;
        end
    end

    assign checks_off = core_reset_n !== 1'b1 || test_mode !== 1'b0 || !checks_armed;

    // Only an operation seen with the check on starts a window.
    assign last_evaluation = !checks_off && bc_valid && bc_op == OP_EVAL && bc_last;
    assign last_product = !checks_off && bc_valid && bc_op == OP_PRODUCT && bc_last;

    logic [PRODUCT_READ_LATENCY:1] evaluation_history;
    logic [PRODUCT_READ_LATENCY:1] product_history;

    always @(posedge core_clock) begin
        if (checks_off) begin
            evaluation_history <= '0;
            product_history <= '0;
            result_wait <= 0;
        end else begin
            evaluation_history <= {evaluation_history[PRODUCT_READ_LATENCY-1:1], last_evaluation};
            product_history <= {product_history[PRODUCT_READ_LATENCY-1:1], last_product};
            if (last_read) begin
                result_wait <= 1;
            end else if (result_valid === 1'b1) begin
                result_wait <= 0;
            end else if (result_wait != 0) begin
                result_wait <= result_wait + 1;
            end
        end
    end

    assign last_read = evaluation_history[EVAL_READ_LATENCY] || product_history[PRODUCT_READ_LATENCY];

    result_budget : assert property (@(posedge core_clock) disable iff (checks_off)
        result_wait <= 14)
        else $error("result_valid later than 14 cycles after the last bank read");

    // ------------------------------------------------------------------------
    // Challenge budget
    // ------------------------------------------------------------------------

    // A challenge must be in every lane's r register, which the multiplier
    // takes as operand b at a BIND, within 5 cycles of its transfer. Only a
    // copy round's challenge goes to the lanes (its beat has tag phase 0),
    // and the other rounds are bound by the top's own multipliers. The
    // bound is checked in two parts at the partition boundary, because some
    // runs hold this RTL with a partition netlist, where no lane can be
    // named from here. This part counts the edges from the transfer to the
    // one that puts the challenge on ch at the partitions' pins, against 3,
    // which leaves two for repeater registers on the spine. Each partition
    // checks the other 2, from its pins to every lane's r.
    localparam int CHALLENGE_SPINE_CYCLES = 3;

    logic        lane_challenge_due;
    logic        lane_challenge_open;
    logic [63:0] lane_challenge;
    logic        lane_challenge_sent;
    int unsigned challenge_age = 0;

    assign lane_challenge_sent = ch_valid === 1'b1 && ch_data === lane_challenge;

    always @(posedge core_clock) begin
        if (checks_off) begin
            lane_challenge_due <= 1'b0;
            lane_challenge_open <= 1'b0;
            challenge_age <= 0;
        end else begin
            if (round_accepted) begin
                lane_challenge_due <= result_data[202:200] == PHASE_COPY;
            end
            if (challenge_valid && challenge_ready) begin
                lane_challenge_due <= 1'b0;
                lane_challenge_open <= lane_challenge_due;
                lane_challenge <= challenge_data;
                challenge_age <= 0;
            end else if (lane_challenge_open) begin
                if (lane_challenge_sent) begin
                    lane_challenge_open <= 1'b0;
                end else begin
                    challenge_age <= challenge_age + 1;
                end
            end
        end
    end

    challenge_budget : assert property (@(posedge core_clock) disable iff (checks_off)
        lane_challenge_open |-> lane_challenge_sent || challenge_age < CHALLENGE_SPINE_CYCLES)
        else $error("challenge not at the partitions' ch port within 3 cycles of its transfer");

    // A partition takes only a copy round's challenge.
    challenge_sent_once : assert property (@(posedge core_clock) disable iff (checks_off)
        ch_valid |-> lane_challenge_open && lane_challenge_sent)
        else $error("ch_valid without a copy round challenge waiting");
`endif

endmodule
