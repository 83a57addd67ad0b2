// ============================================================================
// lane_write_address_check.sv : lane with a held write address on BIND
// ============================================================================

// The lane loads its write address at a load and at the odd BIND of a
// pair, and holds it otherwise. The copy lane_mutant instead holds it at
// the odd BIND and loads {0, address[7:1]} at every other clock edge
// without a load, as the sign-off's mutant of the lane's write address
// does. The even BIND of the pair, one cycle earlier, loads the same word
// address there. This proves that the two write address registers are
// equal in every cycle that writes a bank, from a common start of zeros.
// The register reaches the rest of the lane only as the banks' address in
// those cycles, and the copy differs from the lane in nothing else, so the
// two keep the same state and outputs.
//
// Both lanes are fed by the partition's own port registers. The rules
// assumed are the BIND pair rule and the spacing between loads and
// operations, on every operation whatever the lane mask, as the partition
// checks them. The write address and the write enables depend on no data,
// so the multiplier and the banks are free models, and scan is off. Each
// formal step is half a clk period.

module lane_write_address_check (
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

    localparam logic [2:0] NOP  = 3'd0;
    localparam logic [2:0] BIND = 3'd2;

    // ------------------------------------------------------------------------
    // Port registers and both lanes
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

    logic        lane_valid;
    logic [63:0] lane_result0;
    logic [63:0] lane_result1;
    logic [63:0] lane_result2;
    logic        copy_valid;
    logic [63:0] copy_result0;
    logic [63:0] copy_result1;
    logic [63:0] copy_result2;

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
        .result_valid    (lane_valid),
        .result0         (lane_result0),
        .result1         (lane_result1),
        .result2         (lane_result2)
    );

    lane_mutant mutant (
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
        .result_valid    (copy_valid),
        .result0         (copy_result0),
        .result1         (copy_result1),
        .result2         (copy_result2)
    );

    // Write registers of the lane and the copy, joined to theirs by the
    // proof script after flattening (the reader takes no hierarchical name)
    logic       lane_write_valid;
    logic       lane_bind_write;
    logic [7:0] lane_write_address;
    logic       copy_write_valid;
    logic [7:0] copy_write_address;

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
    // Operation rules
    // ------------------------------------------------------------------------

    // Operations and loads of the last cycles, index k for k cycles back,
    // emptied by a reset of the lanes as in the partition's checks
    localparam int HISTORY = 5;

    logic             operation;
    logic             binding;
    logic             loading;
    logic [HISTORY:1] operation_history;
    logic [HISTORY:1] load_history;
    logic             bind_before;
    logic [7:0]       address_before;
    logic             bank_before;
    logic [3:0]       mask_before;

    assign operation = op_valid && op_code != NOP;
    assign binding = operation && op_code == BIND;
    assign loading = |load_valid;

    always @(posedge clk) begin
        if (!reset_n) begin
            operation_history <= '0;
            load_history <= '0;
            bind_before <= 1'b0;
        end else begin
            operation_history <= {operation_history[HISTORY-1:1], operation};
            load_history <= {load_history[HISTORY-1:1], loading};
            bind_before <= binding;
        end
        address_before <= op_address;
        bank_before <= op_bank;
        mask_before <= op_mask;
    end

    // The bad case lets the odd BIND of a pair have another lane mask than
    // the even one.
`ifdef RELAXED_PAIR
    logic pair_mask_kept;

    assign pair_mask_kept = 1'b1;
`else
    logic pair_mask_kept;

    assign pair_mask_kept = mask_before == op_mask;
`endif

    always @* begin
        if (reset_n && binding && op_address[0]) begin
            assume (bind_before && address_before == {op_address[7:1], 1'b0} && bank_before == op_bank
                    && pair_mask_kept);
        end
        if (reset_n && loading) begin
            assume (!operation && !(|operation_history));
        end
        if (reset_n && operation) begin
            assume (!(|load_history));
        end
    end

    // ------------------------------------------------------------------------
    // Same behaviour
    // ------------------------------------------------------------------------

    // Judged once a reset has acted on the lanes
    logic armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            armed <= 1'b1;
        end
    end

    always @* begin
        if (armed) begin
            assert (lane_write_valid == copy_write_valid);
            if (lane_write_valid) begin
                assert (lane_write_address == copy_write_address);
            end
        end

        // A BIND write and a load are reached, and the two write address
        // registers differ between writes.
        cover (armed && reset_n && lane_bind_write);
        cover (armed && reset_n && load_valid[1]);
        cover (armed && reset_n && lane_write_address != copy_write_address);
    end

endmodule
