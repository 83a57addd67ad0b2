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
    input  logic [7:0]        bc_addr_b,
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
    output logic [7:0]        op_address_b,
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
        op_address_b <= bc_addr_b;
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

    localparam logic [2:0] NOP     = 3'd0;
    localparam logic [2:0] EVAL    = 3'd1;
    localparam logic [2:0] BIND    = 3'd2;
    localparam logic [2:0] FLUSH   = 3'd5;
    localparam logic [2:0] COEF    = 3'd6;
    localparam logic [2:0] PRODUCT = 3'd7;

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

    // Operations and loads of the last cycles, index k for k cycles back. A
    // reset of the lanes empties them, so that an operation before the reset
    // does not count against one after it.
    localparam int HISTORY = 11;

    logic             operation;
    logic             evaluating;
    logic             binding;
    logic             reading;
    logic [HISTORY:1] operation_history;
    logic [HISTORY:1] load_history;
    logic [HISTORY:1] bank_history;
    logic [2:0]       code_history [1:HISTORY];
    logic [7:0]       address_before;
    logic [3:0]       mask_before;

    assign operation = op_valid && op_code != NOP;
    assign evaluating = operation && op_code inside {EVAL, PRODUCT};
    assign binding = operation && op_code == BIND;
    assign reading = operation && !(op_code inside {FLUSH, COEF});

    always @(posedge clk) begin
        if (reset_n !== 1'b1) begin
            operation_history <= '0;
            load_history <= '0;
        end else begin
            operation_history <= {operation_history[HISTORY-1:1], operation};
            load_history <= {load_history[HISTORY-1:1], ld_valid_q};
        end
        bank_history <= {bank_history[HISTORY-1:1], op_bank};
        code_history[1] <= op_code;
        for (int k = 2; k <= HISTORY; k++) begin
            code_history[k] <= code_history[k - 1];
        end
        address_before <= op_address;
        mask_before <= op_mask;
    end

    // Kinds by cycles back. The assertions sample these, and not the
    // history itself, which has already moved on when they are judged.
    logic [HISTORY:1] eval_before;
    logic [HISTORY:1] product_before;
    logic [HISTORY:1] bind_before;
    logic [HISTORY:1] other_kind_before;
    logic [HISTORY:1] bank_written_before;

    always_comb begin
        for (int k = 1; k <= HISTORY; k++) begin
            eval_before[k] = operation_history[k] && code_history[k] == EVAL;
            product_before[k] = operation_history[k] && code_history[k] == PRODUCT;
            bind_before[k] = operation_history[k] && code_history[k] == BIND;
            other_kind_before[k] = operation_history[k] && code_history[k] != op_code
                                && !(evaluating && code_history[k] inside {EVAL, PRODUCT});
            bank_written_before[k] = bind_before[k] && bank_history[k] != op_bank;
        end
    end

    evaluation_spacing : assert property (@(posedge clk) disable iff (checks_off)
        evaluating |-> !eval_before[1] && !eval_before[2] && !eval_before[4] && !(|product_before[5:1]) && !product_before[7]);

    kind_spacing : assert property (@(posedge clk) disable iff (checks_off)
        operation |-> !(|other_kind_before[5:1]) && (evaluating || !(|product_before)));

    read_after_bind : assert property (@(posedge clk) disable iff (checks_off)
        reading |-> !(|bank_written_before[5:1]));

    challenge_after_bind : assert property (@(posedge clk) disable iff (checks_off)
        challenge_valid |-> !bind_before[1] && !bind_before[2]);

    load_apart : assert property (@(posedge clk) disable iff (checks_off)
        ld_valid_q |-> !operation && !(|operation_history[5:1]));

    operation_apart : assert property (@(posedge clk) disable iff (checks_off)
        operation |-> !(|load_history[5:1]));

    bind_pair_opened : assert property (@(posedge clk) disable iff (checks_off)
        bind_before[1] && !address_before[0]
        |-> binding && op_address == {address_before[7:1], 1'b1} && op_bank == bank_history[1] && op_mask == mask_before);

    bind_pair_closed : assert property (@(posedge clk) disable iff (checks_off)
        binding && op_address[0]
        |-> bind_before[1] && address_before == {op_address[7:1], 1'b0} && bank_history[1] == op_bank && mask_before == op_mask);
`endif

endmodule
