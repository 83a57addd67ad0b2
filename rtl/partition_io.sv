// ============================================================================
// partition_io.sv : partition port registers and lane fan-out
// ============================================================================

module partition_io #(
    parameter int LANES = 4
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              ld_valid,
    input  logic              ld_sel,
    input  logic [7:0]        ld_addr,
    input  logic [255:0]      ld_data,
    input  logic              bc_valid,
    input  logic [2:0]        bc_op,
    input  logic              bc_last,
    input  logic [7:0]        bc_addr,
    input  logic              bc_bank,
    input  logic              bc_half,
    input  logic [3:0]        bc_mask,
    input  logic [63:0]       bc_data,
    input  logic              ch_valid,
    input  logic [63:0]       ch_data,
    output logic              reset_n,
    output logic [LANES-1:0]  load_valid,
    output logic [7:0]        load_address,
    output logic [255:0]      load_data,
    output logic              op_valid,
    output logic [2:0]        op_code,
    output logic              op_last,
    output logic [7:0]        op_address,
    output logic              op_bank,
    output logic              op_half,
    output logic [3:0]        op_mask,
    output logic [63:0]       op_data,
    output logic              challenge_valid,
    output logic [63:0]       challenge_data
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic ld_valid_q;
    logic ld_sel_q;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // The valid registers take the reset straight from the port so that a
    // transfer in the first cycle after reset is kept.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ld_valid_q <= 1'b0;
            op_valid <= 1'b0;
            challenge_valid <= 1'b0;
        end else begin
            ld_valid_q <= ld_valid;
            op_valid <= bc_valid;
            challenge_valid <= ch_valid;
        end
    end

    always_ff @(posedge clk) begin
        ld_sel_q <= ld_sel;
        load_address <= ld_addr;
        load_data <= ld_data;
        op_code <= bc_op;
        op_last <= bc_last;
        op_address <= bc_addr;
        op_bank <= bc_bank;
        op_half <= bc_half;
        op_mask <= bc_mask;
        op_data <= bc_data;
        challenge_data <= ch_data;
    end

    // ------------------------------------------------------------------------
    // Lane pair select
    // ------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            load_valid[i] = ld_valid_q && (ld_sel_q == i[1]);
        end
    end

    // ------------------------------------------------------------------------
    // Operation spacing checks
    // ------------------------------------------------------------------------

    localparam logic [2:0] EVAL  = 3'd1;
    localparam logic [2:0] BIND  = 3'd2;
    localparam logic [2:0] SCALE = 3'd4;
    localparam logic [2:0] COEF  = 3'd6;

    logic operation;
    logic evaluation;
    logic binding;
    logic reading;

    assign operation = op_valid && op_code inside {[EVAL:COEF]};
    assign evaluation = operation && op_code == EVAL;
    assign binding = operation && op_code == BIND;
    assign reading = operation && op_code inside {[EVAL:SCALE]};

    // The checks are for simulation alone. They judge nothing until a reset
    // has acted on the lanes (a gate-level run starts from random register
    // values) nor in test mode, where scan shifting at the top drives the
    // ports with test data; test_mode serves them alone. A return to
    // functional mode waits for a reset again.
`ifndef SYNTHESIS
    bit checks_armed = 1'b0;
    logic checks_off;

    // Armed once the reset has been seen low at seven edges in a row, which
    // a real reset gives (the interface asks eight cycles of rst_n) and a
    // register's random start value does not.
    int unsigned reset_edges = 0;

    always @(posedge clk) begin
        if (test_mode !== 1'b0) begin
            reset_edges <= 0;
            checks_armed <= 1'b0;
        end else if (reset_n === 1'b0) begin
            if (reset_edges < 6) begin
                reset_edges <= reset_edges + 1;
            end else begin
                checks_armed <= 1'b1;
            end
        end else begin
            reset_edges <= 0;
        end
    end

    assign checks_off = reset_n !== 1'b1 || test_mode !== 1'b0 || !checks_armed;

    // An operation before a reset of the lanes does not count against one after it.
    eval_rate : assert property (@(posedge clk) disable iff (checks_off)
        evaluation |-> !$past(evaluation, 1) && (!$past(evaluation, 2) || !$past(reset_n, 1)));

    kind_spacing : assert property (@(posedge clk) disable iff (checks_off)
        operation |-> (!$past(operation, 1) || $past(op_code, 1) == op_code)
                   && (!$past(operation, 2) || $past(op_code, 2) == op_code || !$past(reset_n, 1))
                   && (!$past(operation, 3) || $past(op_code, 3) == op_code || !$past(reset_n, 1) || !$past(reset_n, 2))
                   && (!$past(operation, 4) || $past(op_code, 4) == op_code || !$past(reset_n, 1) || !$past(reset_n, 2) || !$past(reset_n, 3))
                   && (!$past(operation, 5) || $past(op_code, 5) == op_code || !$past(reset_n, 1) || !$past(reset_n, 2) || !$past(reset_n, 3) || !$past(reset_n, 4)));

    read_after_bind : assert property (@(posedge clk) disable iff (checks_off)
        reading |-> (!$past(binding, 1) || $past(op_bank, 1) == op_bank)
                 && (!$past(binding, 2) || $past(op_bank, 2) == op_bank || !$past(reset_n, 1))
                 && (!$past(binding, 3) || $past(op_bank, 3) == op_bank || !$past(reset_n, 1) || !$past(reset_n, 2))
                 && (!$past(binding, 4) || $past(op_bank, 4) == op_bank || !$past(reset_n, 1) || !$past(reset_n, 2) || !$past(reset_n, 3))
                 && (!$past(binding, 5) || $past(op_bank, 5) == op_bank || !$past(reset_n, 1) || !$past(reset_n, 2) || !$past(reset_n, 3) || !$past(reset_n, 4)));

    challenge_after_bind : assert property (@(posedge clk) disable iff (checks_off)
        challenge_valid |-> !$past(binding, 1) && (!$past(binding, 2) || !$past(reset_n, 1)));

    load_apart : assert property (@(posedge clk) disable iff (checks_off)
        ld_valid_q |-> !operation
                    && (!$past(operation, 1))
                    && (!$past(operation, 2) || !$past(reset_n, 1))
                    && (!$past(operation, 3) || !$past(reset_n, 1) || !$past(reset_n, 2))
                    && (!$past(operation, 4) || !$past(reset_n, 1) || !$past(reset_n, 2) || !$past(reset_n, 3))
                    && (!$past(operation, 5) || !$past(reset_n, 1) || !$past(reset_n, 2) || !$past(reset_n, 3) || !$past(reset_n, 4)));

    operation_apart : assert property (@(posedge clk) disable iff (checks_off)
        operation |-> (!$past(ld_valid_q, 1))
                   && (!$past(ld_valid_q, 2) || !$past(reset_n, 1))
                   && (!$past(ld_valid_q, 3) || !$past(reset_n, 1) || !$past(reset_n, 2))
                   && (!$past(ld_valid_q, 4) || !$past(reset_n, 1) || !$past(reset_n, 2) || !$past(reset_n, 3))
                   && (!$past(ld_valid_q, 5) || !$past(reset_n, 1) || !$past(reset_n, 2) || !$past(reset_n, 3) || !$past(reset_n, 4)));

`endif

endmodule
