// ============================================================================
// result_port.sv : result beat output register
// ============================================================================

module result_port (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         port_enable,

    input  logic         beat_valid,
    input  logic [255:0] beat_data,
    output logic         accepted,
    output logic         round_accepted,

    output logic [255:0] result_data,
    output logic         result_valid,
    input  logic         result_ready
);

    logic valid_q;

    // One beat is open at a time, because the sequencer waits for its
    // acceptance, so the output register needs no second entry. A round
    // beat has a tag phase below 4, and no challenge follows the others.
    assign result_valid = valid_q && port_enable;
    assign accepted = result_valid && result_ready;
    assign round_accepted = accepted && !result_data[202];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= 1'b0;
        end else if (beat_valid) begin
            valid_q <= 1'b1;
        end else if (accepted) begin
            valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            result_data <= beat_data;
        end
    end

endmodule
