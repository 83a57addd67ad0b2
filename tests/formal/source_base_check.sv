// ============================================================================
// source_base_check.sv : top bit of the doubling builds' source base
// ============================================================================

// A doubling build that is not done in place reads its source table at
// double_source_base = 2^(level - 1), and only the suffix builds are not
// in place. Their levels are inner_bits - 1 (at most 7, as the shape rules
// keep c at 12 or less) and 3, so the base never reaches 128. This proves
// that bit 7 of the base is 0 whenever a doubling read uses it, so that a
// register bit held at 0 there changes nothing.
//
// The assumptions are the round sequencer's at each job start: c within the
// shape rules, and c of 5 or more for the suffix build. Every other input
// is free, job codes and test_mode included, and the multipliers and the
// memories are free models.

module source_base_check (
    input logic         clk,
    input logic         reset_n,
    input logic         test_mode,
    input logic [3:0]   copy_bits,
    input logic [3:0]   gate_bits,
    input logic [3:0]   output_bits,
    input logic [7:0]   round_index,
    input logic         claim_load,
    input logic [4:0]   claim_slot,
    input logic [63:0]  claim_value,
    input logic         wiring_load,
    input logic [7:0]   wiring_load_address,
    input logic [31:0]  wiring_load_entry,
    input logic         job_start,
    input logic [4:0]   job_code,
    input logic [63:0]  challenge,
    input logic         stream_start,
    input logic [2:0]   stream_kind,
    input logic [3:0]   stream_lane,
    input logic         stream_take,
    input logic         sum_valid,
    input logic [63:0]  sum0,
    input logic [63:0]  sum1,
    input logic [63:0]  sum2,
    input logic [2:0]   sink_mode,
    input logic [3:0]   sink_lane
);

    logic         job_busy;
    logic         wiring_error;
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
    logic         sink_done;
    logic         beat_valid;
    logic [191:0] beat_data;

    predicate_unit dut (
        .clk                 (clk),
        .reset_n             (reset_n),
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
        .challenge           (challenge),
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
        .beat_valid          (beat_valid),
        .beat_data           (beat_data)
    );

    // Predicate unit signals, joined to its own by the proof script after
    // flattening (the reader takes no hierarchical name)
    logic         double_read;
    logic [7:0]   double_source_base;
    logic         job_active;

    // ------------------------------------------------------------------------
    // Reset and shape
    // ------------------------------------------------------------------------

    logic [2:0] cycles = 3'd0;

    always @(posedge clk) begin
        if (cycles != 3'd7) begin
            cycles <= cycles + 3'd1;
        end
    end

    // The bad case lets c reach 13, one beyond the shape rules.
`ifdef WIDE_SHAPE
    localparam logic [3:0] COPY_BITS_MAX = 4'd13;
`else
    localparam logic [3:0] COPY_BITS_MAX = 4'd12;
`endif

    // A reset first, and a legal c at every start. The round sequencer
    // starts the suffix build only when c is 5 or more.
    always @* begin
        if (cycles < 3'd2) begin
            assume (!reset_n);
        end
        if (job_start && !job_active) begin
            assume (copy_bits >= 4'd4 && copy_bits <= COPY_BITS_MAX);
            if (job_code == tile_package::JOB_SUFFIX) begin
                assume (copy_bits >= 4'd5);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    logic armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            armed <= 1'b1;
        end
    end

    always @* begin
        if (armed && double_read) begin
            assert (!double_source_base[7]);
        end

        // Reads of a build that is not in place, at its third level
        cover (armed && double_read && double_source_base[2]);
    end

endmodule
