// ============================================================================
// gkr_partition.sv : partition of four sumcheck lanes
// ============================================================================

module gkr_partition #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,
    input  logic         ld_valid,
    input  logic         ld_sel,
    input  logic [7:0]   ld_addr,
    input  logic [255:0] ld_data,
    input  logic         bc_valid,
    input  logic [2:0]   bc_op,
    input  logic         bc_last,
    input  logic [7:0]   bc_addr,
    input  logic [7:0]   bc_addr_b,
    input  logic         bc_bank,
    input  logic         bc_half,
    input  logic [3:0]   bc_mask,
    input  logic [63:0]  bc_data,
    input  logic         ch_valid,
    input  logic [63:0]  ch_data,
    output logic         sum_valid,
    output logic [63:0]  sum_data0,
    output logic [63:0]  sum_data1,
    output logic [63:0]  sum_data2
);

    // Scan chains are stitched in layout.
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic             reset_n;
    logic [LANES-1:0] load_valid;
    logic [7:0]       load_address;
    logic [255:0]     load_data;
    logic             op_valid;
    logic [2:0]       op_code;
    logic             op_last;
    logic [7:0]       op_address;
    logic [7:0]       op_address_b;
    logic             op_bank;
    logic             op_half;
    logic [3:0]       op_mask;
    logic [63:0]      op_data;
    logic             challenge_valid;
    logic [63:0]      challenge_data;

    partition_io #(
        .LANES (LANES)
    ) u_io (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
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

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0][63:0] lane_result0;
    logic [LANES-1:0][63:0] lane_result1;
    logic [LANES-1:0][63:0] lane_result2;

    for (genvar i = 0; i < LANES; i++) begin : lanes
        lane u_lane (
            .clk             (clk),
            .reset_n         (reset_n),
            .test_mode       (test_mode),
            .scan_en         (scan_en),
            .load_valid      (load_valid[i]),
            .load_address    (load_address),
            .load_data       (load_data[128 * (i % 2) +: 128]),
            .op_valid        (op_valid),
            .op_code         (op_code),
            .op_last         (op_last),
            .op_address      (op_address),
            .op_address_b    (op_address_b),
            .op_bank         (op_bank),
            .op_half         (op_half),
            .op_selected     (op_mask[i]),
            .op_data         (op_data),
            .challenge_valid (challenge_valid),
            .challenge_data  (challenge_data),
            .result_valid    (lane_valid[i]),
            .result0         (lane_result0[i]),
            .result1         (lane_result1[i]),
            .result2         (lane_result2[i])
        );
    end

    // ------------------------------------------------------------------------
    // Sums
    // ------------------------------------------------------------------------

    partition_reduce #(
        .LANES (LANES)
    ) u_reduce (
        .clk          (clk),
        .reset_n      (reset_n),
        .lane_valid   (lane_valid),
        .lane_result0 (lane_result0),
        .lane_result1 (lane_result1),
        .lane_result2 (lane_result2),
        .sum_valid    (sum_valid),
        .sum_data0    (sum_data0),
        .sum_data1    (sum_data1),
        .sum_data2    (sum_data2)
    );

    // ------------------------------------------------------------------------
    // Challenge budget
    // ------------------------------------------------------------------------

    // The partition's share of the challenge budget: a challenge on ch must
    // be in every lane's r register 2 cycles later, through the port
    // register. r is the register that the multiplier takes as operand b
    // at a BIND. The top checks the path from its challenge port to ch. A
    // newer challenge restarts the count.
`ifndef SYNTHESIS
    localparam int CHALLENGE_LANE_CYCLES = 2;

    logic        lane_challenge_open;
    logic [63:0] lane_challenge;
    int unsigned challenge_age = 0;

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            lane_challenge_open <= 1'b0;
            challenge_age <= 0;
        end else if (ch_valid === 1'b1) begin
            lane_challenge_open <= 1'b1;
            lane_challenge <= ch_data;
            challenge_age <= 1;
        end else if (lane_challenge_open) begin
            if (challenge_age == CHALLENGE_LANE_CYCLES) begin
                lane_challenge_open <= 1'b0;
            end else begin
                challenge_age <= challenge_age + 1;
            end
        end
    end

    for (genvar i = 0; i < LANES; i++) begin : g_challenge_budget
        challenge_in_lane : assert property (@(posedge clk) disable iff (u_io.checks_off)
            lane_challenge_open && challenge_age == CHALLENGE_LANE_CYCLES |-> lanes[i].u_lane.r === lane_challenge)
            else $error("challenge not in lane %0d's r register 2 cycles after ch", i);
    end
`endif

endmodule
