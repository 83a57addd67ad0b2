// ============================================================================
// lane.sv : one sumcheck lane with its two banks
// ============================================================================

module lane (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic         load_valid,
    input  logic [7:0]   load_address,
    input  logic [127:0] load_data,
    input  logic         op_valid,
    input  logic [2:0]   op_code,
    input  logic         op_last,
    input  logic [7:0]   op_address,
    input  logic         op_bank,
    input  logic         op_half,
    input  logic         op_selected,
    input  logic [63:0]  op_data,
    input  logic         challenge_valid,
    input  logic [63:0]  challenge_data,
    output logic         result_valid,
    output logic [63:0]  result0,
    output logic [63:0]  result1,
    output logic [63:0]  result2
);

    localparam logic [2:0] EVAL  = 3'd1;
    localparam logic [2:0] BIND  = 3'd2;
    localparam logic [2:0] DOT   = 3'd3;
    localparam logic [2:0] SCALE = 3'd4;
    localparam logic [2:0] FLUSH = 3'd5;
    localparam logic [2:0] COEF  = 3'd6;

    typedef struct packed {
        logic       eval;
        logic       binding;
        logic       dot;
        logic       scale;
        logic       coef;
        logic       bank;
        logic       half;
        logic [7:0] address;
    } operation_t;

    // ------------------------------------------------------------------------
    // Operation decode
    // ------------------------------------------------------------------------

    operation_t incoming;
    logic       incoming_busy;
    logic       incoming_emit;

    always_comb begin
        incoming.eval = op_code == EVAL;
        incoming.binding = op_code == BIND;
        incoming.dot = op_code == DOT;
        incoming.scale = op_code == SCALE;
        incoming.coef = op_code == COEF;
        incoming.bank = op_bank;
        incoming.half = op_half;
        incoming.address = op_address;
        incoming_busy = op_valid && op_selected && op_code inside {EVAL, BIND, DOT, SCALE, FLUSH, COEF};
        incoming_emit = op_valid && ((op_code inside {EVAL, DOT} && op_last) || op_code inside {SCALE, FLUSH});
    end

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------

    // busy[n] marks an operation of this lane in stage n, and emit[n] an
    // emitting operation in stage n whatever the lane mask. Both run on the
    // free clock because the gated clock stops once they clear.
    logic [7:0] busy;
    logic [7:0] emit;
    logic       gate_enable;
    logic       gated_clk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            busy <= '0;
            emit <= '0;
        end else begin
            busy <= {busy[6:0], incoming_busy};
            emit <= {emit[6:0], incoming_emit};
        end
    end

    assign gate_enable = !reset_n || load_valid || challenge_valid || incoming_busy || (|busy);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    operation_t  stage [8];
    logic [63:0] data_0;
    logic [63:0] data_1;
    logic [63:0] data_2;

    always_ff @(posedge gated_clk) begin
        stage[0] <= incoming;
        for (int n = 1; n < 8; n++) begin
            stage[n] <= stage[n - 1];
        end
        data_0 <= op_data;
        data_1 <= data_0;
        data_2 <= data_1;
    end

    // ------------------------------------------------------------------------
    // EVAL start
    // ------------------------------------------------------------------------

    // An EVAL uses the multiplier 0, 2 and 4 cycles after its start. EVALs
    // may arrive any distance of 3 or more apart, so one that would start 2
    // or 4 cycles after the previous start waits a cycle. That keeps starts
    // 3 or at least 5 apart, and the emission stage fixed.
    logic       late_0;
    logic [7:1] late_q;
    logic [7:0] late;
    logic [3:0] started;
    logic       start_early;
    logic       start_late;

    always_comb begin
        late_0 = started[1] || started[3];
        late = {late_q, late_0};
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            started <= '0;
        end else begin
            started <= {started[2:0], start_early || start_late};
        end
    end

    always_ff @(posedge gated_clk) begin
        late_q <= late[6:0];
    end

    // EVAL steps by cycles after arrival, for an early and a late start
    function automatic logic eval_at(input int n);
        return (busy[n] && stage[n].eval && !late[n]) || (busy[n + 1] && stage[n + 1].eval && late[n + 1]);
    endfunction

    // ------------------------------------------------------------------------
    // Lane registers
    // ------------------------------------------------------------------------

    logic [63:0] coef;
    logic [63:0] r;

    always_ff @(posedge gated_clk) begin
        if (busy[0] && stage[0].coef) begin
            coef <= data_0;
        end
        if (challenge_valid) begin
            r <= challenge_data;
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    // Reads are requested in stage 0 by BIND, 1 by DOT and 2 by SCALE, and
    // at its start by EVAL. Writes come from the write register alone.
    logic         read_stage0;
    logic         read_stage1;
    logic         read_stage2;
    logic         read_request;
    logic         read_bank;
    logic [7:0]   read_address;
    logic [1:0]   read_enable;
    logic [1:0]   write_enable;
    logic         write_valid;
    logic         write_bank;
    logic [7:0]   write_address;
    logic [127:0] write_data;
    logic         read_done;
    logic         read_done_bank;
    logic [127:0] bank_read_data [2];
    logic [127:0] word;

    always_comb begin
        read_stage0 = start_early || (busy[0] && stage[0].binding);
        read_stage1 = start_late || (busy[1] && stage[1].dot);
        read_stage2 = busy[2] && stage[2].scale;
        read_request = read_stage0 || read_stage1 || read_stage2;
        read_bank = (read_stage0 && stage[0].bank) || (read_stage1 && stage[1].bank) || (read_stage2 && stage[2].bank);
        read_address = ({8{read_stage0}} & stage[0].address) | ({8{read_stage1}} & stage[1].address) | ({8{read_stage2}} & stage[2].address);
        read_enable[0] = read_request && !read_bank;
        read_enable[1] = read_request && read_bank;
        write_enable[0] = write_valid && !write_bank;
        write_enable[1] = write_valid && write_bank;
    end

    sram_256x128 u_bank0 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (read_enable[0] || write_enable[0]),
        .write      (write_enable[0]),
        .address    (write_enable[0] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_read_data[0])
    );

    sram_256x128 u_bank1 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (read_enable[1] || write_enable[1]),
        .write      (write_enable[1]),
        .address    (write_enable[1] ? write_address : read_address),
        .write_data (write_data),
        .read_data  (bank_read_data[1])
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read_request;
        end
    end

    always_ff @(posedge gated_clk) begin
        read_done_bank <= read_bank;
        if (read_done) begin
            word <= bank_read_data[read_done_bank];
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier
    // ------------------------------------------------------------------------

    // Issue cycles after arrival: BIND at 2, DOT at 3 and SCALE at 4. The
    // selects are decoded a cycle ahead into flops, and operand b is loaded
    // a cycle ahead but for a0 * m, whose m comes straight from the product.
    // This keeps the operand muxes in front of the multiplier's first stage
    // to two levels.
    logic        issue_a0_m;
    logic        issue_a1_m;
    logic        select_coef;
    logic        select_low;
    logic        select_high;
    logic        select_sum;
    logic        next_start_early;
    logic        next_start_late;
    logic        next_a0_m;
    logic        next_a1_m;
    logic        next_bind;
    logic        next_dot;
    logic        next_scale;
    logic        next_add12;
    logic        add12;
    logic [63:0] word_low;
    logic [63:0] word_high;
    logic [63:0] multiplier_a;
    logic [63:0] multiplier_b;
    logic [63:0] operand_b;
    logic [63:0] product;
    logic [63:0] m;
    logic [63:0] a0_m;

    always_comb begin
        next_start_early = incoming_busy && incoming.eval && !(started[0] || started[2]);
        next_start_late = busy[0] && stage[0].eval && late_0;
        next_a0_m = eval_at(1);
        next_a1_m = eval_at(3);
        next_bind = busy[1] && stage[1].binding;
        next_dot = busy[2] && stage[2].dot;
        next_scale = busy[3] && stage[3].scale;
        next_add12 = eval_at(5);
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            start_early <= 1'b0;
            start_late <= 1'b0;
            issue_a0_m <= 1'b0;
            issue_a1_m <= 1'b0;
            add12 <= 1'b0;
            select_coef <= 1'b0;
            select_low <= 1'b0;
            select_high <= 1'b0;
            select_sum <= 1'b0;
        end else begin
            start_early <= next_start_early;
            start_late <= next_start_late;
            issue_a0_m <= next_a0_m;
            issue_a1_m <= next_a1_m;
            add12 <= next_add12;
            select_coef <= next_start_early || next_start_late;
            select_low <= next_a0_m || (next_dot && !stage[2].half) || (next_scale && !stage[3].half);
            select_high <= next_a1_m || (next_dot && stage[2].half) || (next_scale && stage[3].half);
            select_sum <= next_bind;
        end
    end

    always_ff @(posedge gated_clk) begin
        operand_b <= ({64{next_start_early}} & op_data)
                   | ({64{next_start_late}} & data_0)
                   | ({64{next_bind}} & r)
                   | ({64{next_dot}} & data_2)
                   | ({64{next_scale}} & coef)
                   | ({64{next_a1_m}} & m);
    end

    always_comb begin
        word_low = word[63:0];
        word_high = word[127:64];
        multiplier_a = ({64{select_coef}} & coef)
                     | ({64{select_low}} & word_low)
                     | ({64{select_high}} & word_high)
                     | ({64{select_sum}} & (word_low ^ word_high));
        multiplier_b = issue_a0_m ? product : operand_b;
    end

    gf_mult u_mult (
        .clk     (gated_clk),
        .a       (multiplier_a),
        .b       (multiplier_b),
        .product (product)
    );

    // Products held for later slots
    always_ff @(posedge gated_clk) begin
        if (issue_a0_m) begin
            m <= product;
        end
        if (issue_a1_m) begin
            a0_m <= product;
        end
    end

    // ------------------------------------------------------------------------
    // Bind and write packing
    // ------------------------------------------------------------------------

    logic [63:0] bind_low_3;
    logic [63:0] bind_low_4;
    logic [63:0] bound;
    logic [63:0] bound_even;
    logic        bind_write;

    assign bound = bind_low_4 ^ product;
    assign bind_write = busy[4] && stage[4].binding && stage[4].address[0];

    always_ff @(posedge gated_clk) begin
        bind_low_3 <= word_low;
        bind_low_4 <= bind_low_3;
        if (busy[4] && stage[4].binding && !stage[4].address[0]) begin
            bound_even <= bound;
        end
        if (load_valid) begin
            write_bank <= 1'b0;
            write_address <= load_address;
            write_data <= load_data;
        end else if (bind_write) begin
            write_bank <= !stage[4].bank;
            write_address <= {1'b0, stage[4].address[7:1]};
            write_data <= {bound, bound_even};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= load_valid || bind_write;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulators and emission
    // ------------------------------------------------------------------------

    // acc0 takes EVAL terms 5 cycles after the start and DOT terms 6 cycles
    // after arrival, and is emitted from stage 6. acc1 and acc2 take their
    // terms 7 cycles after the start, and are emitted from stage 7 with
    // the term of a late EVAL folded in.
    logic [63:0] acc0;
    logic [63:0] acc1;
    logic [63:0] acc2;
    logic [63:0] acc1_sum;
    logic [63:0] acc2_sum;
    logic [63:0] evaluation_sum;
    logic [63:0] alpha_term;
    logic [63:0] emitted0;
    logic        clear0;
    logic        clear12;
    logic        add0;

    gf_mul_x u_mul_x (
        .value   (a0_m ^ product),
        .product (alpha_term)
    );

    always_comb begin
        add0 = issue_a1_m || (busy[5] && stage[5].dot);
        clear0 = emit[6] && busy[6] && !stage[6].scale;
        clear12 = emit[7] && busy[7] && !stage[7].scale;
        evaluation_sum = a0_m ^ alpha_term;
        acc1_sum = acc1 ^ ({64{add12}} & product);
        acc2_sum = acc2 ^ ({64{add12}} & evaluation_sum);
    end

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            acc0 <= '0;
            acc1 <= '0;
            acc2 <= '0;
        end else begin
            acc0 <= ({64{!clear0}} & acc0) ^ ({64{add0}} & product);
            acc1 <= {64{!clear12}} & acc1_sum;
            acc2 <= {64{!clear12}} & acc2_sum;
        end
        emitted0 <= stage[6].scale ? product : acc0;
    end

    assign result_valid = emit[7];
    assign result0 = {64{busy[7] && emit[7]}} & emitted0;
    assign result1 = {64{clear12}} & acc1_sum;
    assign result2 = {64{clear12}} & acc2_sum;

    // ------------------------------------------------------------------------
    // Hazard checks
    // ------------------------------------------------------------------------

    // The operation spacing rules keep the multiplier, the word register, the
    // banks and the write register to one user at a time. These catch a
    // sequence that breaks them. They are for simulation alone, and judge
    // nothing until a reset has acted on the lane (a gate-level run starts
    // from random register values, and the lane's reset is itself a
    // register) nor in test mode, where scan shifting fills the registers
    // with test data. A return to functional mode waits for a reset again.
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

    multiplier_one_user : assert property (@(posedge clk) disable iff (checks_off)
        $onehot0({next_start_early, next_start_late, next_a0_m, next_bind, next_dot, next_scale, next_a1_m}));

    read_one_user : assert property (@(posedge clk) disable iff (checks_off)
        $onehot0({read_stage0, read_stage1, read_stage2}));

    word_held : assert property (@(posedge clk) disable iff (checks_off)
        issue_a1_m |-> !$past(read_request, 2) && !$past(read_request, 3));

    bank_one_access : assert property (@(posedge clk) disable iff (checks_off)
        !(read_request && write_valid && read_bank == write_bank));

    write_one_user : assert property (@(posedge clk) disable iff (checks_off)
        !(load_valid && bind_write));
`endif

endmodule
