// ============================================================================
// gf_mul_x.sv : GF(2^64) multiply by alpha
// ============================================================================

module gf_mul_x (
    input  logic [63:0] value,
    output logic [63:0] product
);

    // x^64 = x^4 + x^3 + x + 1
    assign product = {value[62:0], 1'b0} ^ {59'b0, value[63], value[63], 1'b0, value[63], value[63]};

endmodule
