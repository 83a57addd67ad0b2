// ============================================================================
// challenge_port.sv : challenge input register, open after each round
// ============================================================================

module challenge_port (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        port_enable,
    input  logic        enabled,

    input  logic        round_accepted,
    input  logic        open,
    output logic        value_valid,
    output logic [63:0] value,
    input  logic        value_take,

    input  logic [63:0] challenge_data,
    input  logic        challenge_valid,
    output logic        challenge_ready
);

    logic awaiting;
    logic awaiting_next;
    logic ready_q;
    logic accept;

    // Exactly one challenge follows each accepted round beat or chained
    // start, so a single holding register serves as the buffer.
    assign challenge_ready = ready_q && port_enable;
    assign accept = challenge_valid && challenge_ready;
    assign awaiting_next = (awaiting || round_accepted || open) && !accept;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            awaiting <= 1'b0;
            ready_q <= 1'b0;
            value_valid <= 1'b0;
        end else begin
            awaiting <= awaiting_next;
            ready_q <= enabled && awaiting_next;
            if (accept) begin
                value_valid <= 1'b1;
            end else if (value_take) begin
                value_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            value <= challenge_data;
        end
    end

endmodule
