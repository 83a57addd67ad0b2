// ============================================================================
// load_port.sv : load beat port with a two-entry skid buffer
// ============================================================================

module load_port (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         port_enable,
    input  logic         enabled,

    input  logic         load_start,
    input  logic [11:0]  load_beats,
    output logic         loading,

    input  logic [255:0] load_data,
    input  logic         load_valid,
    output logic         load_ready,

    output logic         beat_valid,
    output logic [255:0] beat_data,
    input  logic         beat_take
);

    logic [255:0] entry [2];
    logic [1:0]   count;
    logic [1:0]   count_next;
    logic [11:0]  remaining;
    logic [11:0]  remaining_next;
    logic         ready_q;
    logic         accept;
    logic         pop;

    // The ready register sees this edge's transfer, so it only opens when
    // one more beat fits whatever the consumer does next.
    assign load_ready = ready_q && port_enable;
    assign accept = load_valid && load_ready;
    assign pop = beat_take && count != 2'd0;
    assign count_next = count + {1'b0, accept} - {1'b0, pop};
    assign remaining_next = load_start ? load_beats : remaining - {11'd0, accept};
    assign beat_valid = count != 2'd0;
    assign beat_data = entry[0];
    assign loading = remaining != 12'd0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count <= '0;
            remaining <= '0;
            ready_q <= 1'b0;
        end else begin
            count <= count_next;
            remaining <= remaining_next;
            ready_q <= enabled && remaining_next != 12'd0 && count_next != 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            entry[0] <= count == 2'd2 ? entry[1] : load_data;
        end else if (accept) begin
            if (count == 2'd0) begin
                entry[0] <= load_data;
            end else begin
                entry[1] <= load_data;
            end
        end
    end

endmodule
