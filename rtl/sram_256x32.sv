// ============================================================================
// sram_256x32.sv : 256x32 single-port SRAM macro wrapper
// ============================================================================

module sram_256x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    // The macro is kept idle in scan shift and capture.
    fakeram7_256x32 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write & ~test_mode),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable & ~test_mode)
    );

endmodule
