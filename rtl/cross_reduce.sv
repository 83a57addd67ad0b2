// ============================================================================
// cross_reduce.sv : sum of the four partitions' reduced outputs
// ============================================================================

module cross_reduce (
    input  logic        clk,
    input  logic        reset_n,

    input  logic [3:0]  part_valid,
    input  logic [63:0] part_sum0 [4],
    input  logic [63:0] part_sum1 [4],
    input  logic [63:0] part_sum2 [4],

    output logic        sum_valid,
    output logic [63:0] sum0,
    output logic [63:0] sum1,
    output logic [63:0] sum2
);

    // ------------------------------------------------------------------------
    // Boundary registers
    // ------------------------------------------------------------------------

    logic [3:0]  boundary_valid;
    logic [63:0] boundary_sum0 [4];
    logic [63:0] boundary_sum1 [4];
    logic [63:0] boundary_sum2 [4];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            boundary_valid <= '0;
        end else begin
            boundary_valid <= part_valid;
        end
    end

    always_ff @(posedge clk) begin
        boundary_sum0 <= part_sum0;
        boundary_sum1 <= part_sum1;
        boundary_sum2 <= part_sum2;
    end

    // ------------------------------------------------------------------------
    // Reduction
    // ------------------------------------------------------------------------

    // Every partition emits with the same latency, so all four valids agree.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= &boundary_valid;
        end
    end

    // The sums hold until the next emission, since the K* table build reads
    // them two cycles after they arrive.
    always_ff @(posedge clk) begin
        if (&boundary_valid) begin
            sum0 <= boundary_sum0[0] ^ boundary_sum0[1] ^ boundary_sum0[2] ^ boundary_sum0[3];
            sum1 <= boundary_sum1[0] ^ boundary_sum1[1] ^ boundary_sum1[2] ^ boundary_sum1[3];
            sum2 <= boundary_sum2[0] ^ boundary_sum2[1] ^ boundary_sum2[2] ^ boundary_sum2[3];
        end
    end

endmodule
