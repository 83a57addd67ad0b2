// ============================================================================
// gf_mult.sv : two-stage GF(2^64) multiplier
// ============================================================================

module gf_mult (
    input  logic        clk,
    input  logic [63:0] a,
    input  logic [63:0] b,
    output logic [63:0] product
);

    // ------------------------------------------------------------------------
    // Carry-less products
    // ------------------------------------------------------------------------

    function automatic logic [6:0] product_4(input logic [3:0] x, input logic [3:0] y);
        logic [3:0] term [4];
        for (int i = 0; i < 4; i++) begin
            term[i] = x & {4{y[i]}};
        end
        product_4[0] = term[0][0];
        product_4[1] = term[0][1] ^ term[1][0];
        product_4[2] = term[0][2] ^ term[1][1] ^ term[2][0];
        product_4[3] = term[0][3] ^ term[1][2] ^ term[2][1] ^ term[3][0];
        product_4[4] = term[1][3] ^ term[2][2] ^ term[3][1];
        product_4[5] = term[2][3] ^ term[3][2];
        product_4[6] = term[3][3];
    endfunction

    // Karatsuba recombination with the low and high products folded first:
    // (1 + x^k)(low + x^k high) + x^k middle, where middle is the raw product
    // of the operand sums.
    function automatic logic [14:0] combine_8(input logic [6:0] low, input logic [6:0] middle, input logic [6:0] high);
        logic [3:0] common;
        common = {1'b0, low[6:4]} ^ high[3:0];
        combine_8[3:0] = low[3:0];
        combine_8[7:4] = low[3:0] ^ common ^ middle[3:0];
        combine_8[11:8] = common ^ {1'b0, high[6:4]} ^ {1'b0, middle[6:4]};
        combine_8[14:12] = high[6:4];
    endfunction

    function automatic logic [30:0] combine_16(input logic [14:0] low, input logic [14:0] middle, input logic [14:0] high);
        logic [7:0] common;
        common = {1'b0, low[14:8]} ^ high[7:0];
        combine_16[7:0] = low[7:0];
        combine_16[15:8] = low[7:0] ^ common ^ middle[7:0];
        combine_16[23:16] = common ^ {1'b0, high[14:8]} ^ {1'b0, middle[14:8]};
        combine_16[30:24] = high[14:8];
    endfunction

    function automatic logic [62:0] combine_32(input logic [30:0] low, input logic [30:0] middle, input logic [30:0] high);
        logic [15:0] common;
        common = {1'b0, low[30:16]} ^ high[15:0];
        combine_32[15:0] = low[15:0];
        combine_32[31:16] = low[15:0] ^ common ^ middle[15:0];
        combine_32[47:32] = common ^ {1'b0, high[30:16]} ^ {1'b0, middle[30:16]};
        combine_32[62:48] = high[30:16];
    endfunction

    function automatic logic [126:0] combine_64(input logic [62:0] low, input logic [62:0] middle, input logic [62:0] high);
        logic [31:0] common;
        common = {1'b0, low[62:32]} ^ high[31:0];
        combine_64[31:0] = low[31:0];
        combine_64[63:32] = low[31:0] ^ common ^ middle[31:0];
        combine_64[95:64] = common ^ {1'b0, high[62:32]} ^ {1'b0, middle[62:32]};
        combine_64[126:96] = high[62:32];
    endfunction

    function automatic logic [14:0] product_8(input logic [7:0] x, input logic [7:0] y);
        logic [6:0] low;
        logic [6:0] middle;
        logic [6:0] high;
        low = product_4(x[3:0], y[3:0]);
        middle = product_4(x[3:0] ^ x[7:4], y[3:0] ^ y[7:4]);
        high = product_4(x[7:4], y[7:4]);
        product_8 = combine_8(low, middle, high);
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: operand split and the 8-term products
    // ------------------------------------------------------------------------

    // Each of the nine 16-term base products (144 AND at AND depth 1) is
    // registered as its three 8-term parts, which balances the two stages.
    logic [31:0] a_half [3];
    logic [31:0] b_half [3];
    logic [15:0] a_quarter [9];
    logic [15:0] b_quarter [9];
    logic [7:0]  a_eighth [27];
    logic [7:0]  b_eighth [27];
    logic [14:0] part_product [27];
    logic [14:0] part_product_q [27];

    always_comb begin
        a_half[0] = a[31:0];
        a_half[1] = a[31:0] ^ a[63:32];
        a_half[2] = a[63:32];
        b_half[0] = b[31:0];
        b_half[1] = b[31:0] ^ b[63:32];
        b_half[2] = b[63:32];

        for (int i = 0; i < 3; i++) begin
            a_quarter[3 * i] = a_half[i][15:0];
            a_quarter[3 * i + 1] = a_half[i][15:0] ^ a_half[i][31:16];
            a_quarter[3 * i + 2] = a_half[i][31:16];
            b_quarter[3 * i] = b_half[i][15:0];
            b_quarter[3 * i + 1] = b_half[i][15:0] ^ b_half[i][31:16];
            b_quarter[3 * i + 2] = b_half[i][31:16];
        end

        for (int j = 0; j < 9; j++) begin
            a_eighth[3 * j] = a_quarter[j][7:0];
            a_eighth[3 * j + 1] = a_quarter[j][7:0] ^ a_quarter[j][15:8];
            a_eighth[3 * j + 2] = a_quarter[j][15:8];
            b_eighth[3 * j] = b_quarter[j][7:0];
            b_eighth[3 * j + 1] = b_quarter[j][7:0] ^ b_quarter[j][15:8];
            b_eighth[3 * j + 2] = b_quarter[j][15:8];
        end

        for (int k = 0; k < 27; k++) begin
            part_product[k] = product_8(a_eighth[k], b_eighth[k]);
        end
    end

    always_ff @(posedge clk) begin
        part_product_q <= part_product;
    end

    // ------------------------------------------------------------------------
    // Stage 2: recombination and reduction
    // ------------------------------------------------------------------------

    logic [30:0]  base_product [9];
    logic [62:0]  half_product [3];
    logic [126:0] full_product;
    logic [62:0]  high;
    logic [66:0]  fold;
    logic [6:0]   refold;

    always_comb begin
        for (int j = 0; j < 9; j++) begin
            base_product[j] = combine_16(part_product_q[3 * j], part_product_q[3 * j + 1], part_product_q[3 * j + 2]);
        end
        for (int i = 0; i < 3; i++) begin
            half_product[i] = combine_32(base_product[3 * i], base_product[3 * i + 1], base_product[3 * i + 2]);
        end
        full_product = combine_64(half_product[0], half_product[1], half_product[2]);
    end

    // Reduction by x^64 = x^4 + x^3 + x + 1. The first fold leaves three bits
    // at x^64 to x^66, which a second fold brings below x^7.
    always_comb begin
        high = full_product[126:64];
        fold = {4'b0, high} ^ {3'b0, high, 1'b0} ^ {1'b0, high, 3'b0} ^ {high, 4'b0};
        refold = {4'b0, fold[66:64]} ^ {3'b0, fold[66:64], 1'b0} ^ {1'b0, fold[66:64], 3'b0} ^ {fold[66:64], 4'b0};
    end

    always_ff @(posedge clk) begin
        product <= full_product[63:0] ^ fold[63:0] ^ {57'b0, refold};
    end

endmodule
