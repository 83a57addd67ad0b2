// ============================================================================
// sram_256x64.sv : 256x64 single-port SRAM macro wrapper
// ============================================================================

module sram_256x64 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // The macro is kept idle in scan shift and capture.
    fakeram_256x64 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write & ~test_mode),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable & ~test_mode)
    );

endmodule
