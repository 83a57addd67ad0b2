// ============================================================================
// lane_a0m_check.sv : load condition of the lane's a0 m register
// ============================================================================

// The lane loads a0 m at stage 4 of an EVAL or PRODUCT. This proves that a
// lane loading it at stage 4 of every operation, whatever its kind, would
// behave the same under the operation spacing rules. The wider load is
// kept in a shadow register, loaded exactly as that lane would load its
// own a0 m, and the shadow must equal a0 m in every cycle that reads a0 m.
// a0 m reaches the rest of the lane only there, through acc2 (add2_a0_m)
// and through m (load_s), so the two lanes keep the same state and
// outputs.
//
// The lane is fed through the partition's own port registers. The two
// spacing rules between operations are assumed as the partition checks
// them, on every operation whatever the lane mask. The multiplier and the
// banks are free models, because the proof needs no data, and scan is off.
// Each formal step is half a clk period.

module lane_a0m_check (
    input logic         clk,
    input logic         rst_n,
    input logic         bc_valid,
    input logic [2:0]   bc_op,
    input logic         bc_last,
    input logic [7:0]   bc_addr,
    input logic [7:0]   bc_addr_b,
    input logic         bc_bank,
    input logic         bc_half,
    input logic [3:0]   bc_mask,
    input logic [63:0]  bc_data,
    input logic         ch_valid,
    input logic [63:0]  ch_data,
    input logic         ld_valid,
    input logic         ld_sel,
    input logic [7:0]   ld_addr,
    input logic [255:0] ld_data
);

    localparam logic [2:0] NOP     = 3'd0;
    localparam logic [2:0] EVAL    = 3'd1;
    localparam logic [2:0] PRODUCT = 3'd7;

    // ------------------------------------------------------------------------
    // Port registers and lane 1
    // ------------------------------------------------------------------------

    logic         reset_n;
    logic [3:0]   load_valid;
    logic [7:0]   load_address;
    logic [255:0] load_data;
    logic         op_valid;
    logic [2:0]   op_code;
    logic         op_last;
    logic [7:0]   op_address;
    logic [7:0]   op_address_b;
    logic         op_bank;
    logic         op_half;
    logic [3:0]   op_mask;
    logic [63:0]  op_data;
    logic         challenge_valid;
    logic [63:0]  challenge_data;
    logic         result_valid;
    logic [63:0]  result0;
    logic [63:0]  result1;
    logic [63:0]  result2;

    partition_io u_io (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .ld_valid        (ld_valid),
        .ld_sel          (ld_sel),
        .ld_addr         (ld_addr),
        .ld_data         (ld_data),
        .bc_valid        (bc_valid),
        .bc_op           (bc_op),
        .bc_last         (bc_last),
        .bc_addr         (bc_addr),
        .bc_addr_b       (bc_addr_b),
        .bc_bank         (bc_bank),
        .bc_half         (bc_half),
        .bc_mask         (bc_mask),
        .bc_data         (bc_data),
        .ch_valid        (ch_valid),
        .ch_data         (ch_data),
        .reset_n         (reset_n),
        .load_valid      (load_valid),
        .load_address    (load_address),
        .load_data       (load_data),
        .op_valid        (op_valid),
        .op_code         (op_code),
        .op_last         (op_last),
        .op_address      (op_address),
        .op_address_b    (op_address_b),
        .op_bank         (op_bank),
        .op_half         (op_half),
        .op_mask         (op_mask),
        .op_data         (op_data),
        .challenge_valid (challenge_valid),
        .challenge_data  (challenge_data)
    );

    lane dut (
        .clk             (clk),
        .reset_n         (reset_n),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .load_valid      (load_valid[1]),
        .load_address    (load_address),
        .load_data       (load_data[255:128]),
        .op_valid        (op_valid),
        .op_code         (op_code),
        .op_last         (op_last),
        .op_address      (op_address),
        .op_address_b    (op_address_b),
        .op_bank         (op_bank),
        .op_half         (op_half),
        .op_selected     (op_mask[1]),
        .op_data         (op_data),
        .challenge_valid (challenge_valid),
        .challenge_data  (challenge_data),
        .result_valid    (result_valid),
        .result0         (result0),
        .result1         (result1),
        .result2         (result2)
    );

    // Lane signals, joined to the lane's own by the proof script after
    // flattening (the reader takes no hierarchical name)
    logic [11:0] busy;
    logic        gated_clk;
    logic [63:0] product;
    logic [63:0] a0_m;
    logic        load_a0_m;
    logic        add2_a0_m;
    logic        load_s;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------

    logic       clk_q = 1'b1;
    logic [3:0] steps = 4'd0;

    always @($global_clock) begin
        clk_q <= clk;
        if (steps != 4'd15) begin
            steps <= steps + 4'd1;
        end
    end

    // A regular clock, and a reset over the first edges
    always @* begin
        assume (clk != clk_q);
        if (steps < 4'd8) begin
            assume (!rst_n);
        end
    end

    // ------------------------------------------------------------------------
    // Spacing rules
    // ------------------------------------------------------------------------

    // Operations of the last cycles, index k for k cycles back, emptied by a
    // reset of the lanes as in the partition's checks
    localparam int HISTORY = 11;

    logic                  operation;
    logic                  evaluating;
    logic [HISTORY:1]      operation_history;
    logic [HISTORY:1][2:0] code_history;
    logic [HISTORY:1]      eval_before;
    logic [HISTORY:1]      product_before;
    logic [HISTORY:1]      other_kind_before;

    assign operation = op_valid && op_code != NOP;
    assign evaluating = operation && (op_code == EVAL || op_code == PRODUCT);

    always @(posedge clk) begin
        if (!reset_n) begin
            operation_history <= '0;
        end else begin
            operation_history <= {operation_history[HISTORY-1:1], operation};
        end
        code_history[1] <= op_code;
        for (int k = 2; k <= HISTORY; k++) begin
            code_history[k] <= code_history[k - 1];
        end
    end

    always @* begin
        for (int k = 1; k <= HISTORY; k++) begin
            eval_before[k] = operation_history[k] && code_history[k] == EVAL;
            product_before[k] = operation_history[k] && code_history[k] == PRODUCT;
            other_kind_before[k] = operation_history[k] && code_history[k] != op_code
                                && !(evaluating && (code_history[k] == EVAL || code_history[k] == PRODUCT));
        end
    end

    // The bad case lets any operation follow another of a different kind
    // after 1 cycle, where the rule asks 6.
`ifdef RELAXED_SPACING
    localparam int KIND_FROM = 2;
`else
    localparam int KIND_FROM = 1;
`endif

    always @* begin
        if (reset_n && evaluating) begin
            assume (!eval_before[1] && !eval_before[2] && !eval_before[4]
                    && !(|product_before[5:1]) && !product_before[7]);
        end
        if (reset_n && operation) begin
            assume (!(|other_kind_before[5:KIND_FROM]) && (evaluating || !(|product_before)));
        end
    end

    // ------------------------------------------------------------------------
    // Wider load and its check
    // ------------------------------------------------------------------------

    logic        load_wide;
    logic [63:0] a0_m_wide;

    always @(posedge clk) begin
        if (!reset_n) begin
            load_wide <= 1'b0;
        end else begin
            load_wide <= busy[3];
        end
    end

    always @(posedge gated_clk) begin
        if (load_wide) begin
            a0_m_wide <= product;
        end
    end

    // Judged once a reset has acted on the lane, as both lanes start alike
    logic armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            armed <= 1'b1;
        end
    end

    always @* begin
        if (armed && (add2_a0_m || load_s)) begin
            assert (a0_m_wide == a0_m);
        end

        // The wider load acts where the lane's does not, and both reads occur.
        cover (armed && reset_n && load_wide && !load_a0_m);
        cover (armed && reset_n && add2_a0_m);
        cover (armed && reset_n && load_s);
    end

endmodule
