// ============================================================================
// free_models.sv : free models of the multiplier, SRAMs and clock gate
// ============================================================================

// The outputs of the multiplier and the SRAMs are left undriven here, and
// each proof script makes them free values in every step. The clock gate
// cell is modelled by its function.

module gf_mult (
    input  logic        clk,
    input  logic [63:0] a,
    input  logic [63:0] b,
    output logic [63:0] product
);
endmodule

module sram_256x128 (
    input  logic         clk,
    input  logic         test_mode,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);
endmodule

module sram_256x64 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);
endmodule

module sram_256x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);
endmodule

// The kit's clock gate: a latch open while CLK is low, then an AND
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);
    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;
endmodule
