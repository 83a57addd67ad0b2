// ============================================================================
// partition_reduce.sv : lane sum tree and partition output register
// ============================================================================

module partition_reduce #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic [LANES-1:0]       lane_valid,
    input  logic [LANES-1:0][63:0] lane_result0,
    input  logic [LANES-1:0][63:0] lane_result1,
    input  logic [LANES-1:0][63:0] lane_result2,
    output logic                   sum_valid,
    output logic [63:0]            sum_data0,
    output logic [63:0]            sum_data1,
    output logic [63:0]            sum_data2
);

    // Lanes drive zeros when they do not emit, so the tree needs no select.
    logic [63:0] total0;
    logic [63:0] total1;
    logic [63:0] total2;

    always_comb begin
        total0 = '0;
        total1 = '0;
        total2 = '0;
        for (int i = 0; i < LANES; i++) begin
            total0 = total0 ^ lane_result0[i];
            total1 = total1 ^ lane_result1[i];
            total2 = total2 ^ lane_result2[i];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= |lane_valid;
        end
    end

    always_ff @(posedge clk) begin
        sum_data0 <= total0;
        sum_data1 <= total1;
        sum_data2 <= total2;
    end

endmodule
