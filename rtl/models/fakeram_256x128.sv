// ============================================================================
// fakeram_256x128.sv : behavioural model of the 256x128 macro
// ============================================================================

module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [127:0] memory [256];

    // An unknown enable, or an unknown write or address while enabled,
    // makes the read data unknown so that four-state runs show it.
    always_ff @(posedge clk) begin
        if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
            rd_out <= 'x;
        end else if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end else if (ce_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
