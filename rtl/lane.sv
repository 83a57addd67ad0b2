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
    input  logic [7:0]   op_address_b,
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

    localparam logic [2:0] NOP     = 3'd0;
    localparam logic [2:0] EVAL    = 3'd1;
    localparam logic [2:0] BIND    = 3'd2;
    localparam logic [2:0] DOT     = 3'd3;
    localparam logic [2:0] SCALE   = 3'd4;
    localparam logic [2:0] FLUSH   = 3'd5;
    localparam logic [2:0] COEF    = 3'd6;
    localparam logic [2:0] PRODUCT = 3'd7;

    // ------------------------------------------------------------------------
    // Operation decode
    // ------------------------------------------------------------------------

    logic incoming_busy;
    logic incoming_start;
    logic incoming_emit;
    logic incoming_product_emit;

    always_comb begin
        incoming_busy = op_valid && op_selected && op_code != NOP;
        incoming_start = incoming_busy && op_code inside {EVAL, PRODUCT};
        incoming_emit = op_valid && ((op_code inside {EVAL, DOT} && op_last) || op_code inside {SCALE, FLUSH});
        incoming_product_emit = op_valid && op_code == PRODUCT && op_last;
    end

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------

    // busy[n] marks an operation of this lane in stage n. emit[n] marks an
    // operation in stage n that emits at stage 7, and product_emit[n] a
    // PRODUCT with bc_last, which emits at stage 11, both whatever the lane
    // mask. They run on the free clock because the gated clock stops once
    // busy clears, and a lane outside the mask still emits its zeros.
    logic [11:0] busy;
    logic [7:0]  emit;
    logic [11:0] product_emit;
    logic        gate_enable;
    logic        gated_clk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            busy <= '0;
            emit <= '0;
            product_emit <= '0;
        end else begin
            busy <= {busy[10:0], incoming_busy};
            emit <= {emit[6:0], incoming_emit};
            product_emit <= {product_emit[10:0], incoming_product_emit};
        end
    end

    assign gate_enable = !reset_n || load_valid || challenge_valid || incoming_busy || (|busy);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Kinds and fields by stage, each kept only as far as it is read. A bit
    // counts only where busy marks the stage.
    logic [5:0]  eval_stage;
    logic [8:0]  product_stage;
    logic [4:0]  dot_stage;
    logic [7:0]  scale_stage;
    logic [4:0]  bind_stage;
    logic        coef_stage;
    logic [4:0]  bank_stage;
    logic [3:0]  half_stage;
    logic [7:0]  address_stage [5];
    logic [7:0]  address_b_stage [2];
    logic [63:0] data_0;
    logic [63:0] data_1;
    logic [63:0] data_2;

    always_ff @(posedge gated_clk) begin
        eval_stage <= {eval_stage[4:0], op_code == EVAL};
        product_stage <= {product_stage[7:0], op_code == PRODUCT};
        dot_stage <= {dot_stage[3:0], op_code == DOT};
        scale_stage <= {scale_stage[6:0], op_code == SCALE};
        bind_stage <= {bind_stage[3:0], op_code == BIND};
        coef_stage <= op_code == COEF;
        bank_stage <= {bank_stage[3:0], op_bank};
        half_stage <= {half_stage[2:0], op_half};
        address_b_stage[0] <= op_address_b;
        address_b_stage[1] <= address_b_stage[0];
        address_stage[0] <= op_address;
        address_stage[1] <= address_stage[0];
        address_stage[2] <= product_stage[1] ? address_b_stage[1] : address_stage[1];
        address_stage[3] <= address_stage[2];
        address_stage[4] <= address_stage[3];
        data_0 <= op_data;
        data_1 <= data_0;
        data_2 <= data_1;
    end

    // ------------------------------------------------------------------------
    // Lane registers
    // ------------------------------------------------------------------------

    logic [63:0] coef;
    logic [63:0] r;

    always_ff @(posedge gated_clk) begin
        if (busy[0] && coef_stage) begin
            coef <= data_0;
        end
        if (challenge_valid) begin
            r <= challenge_data;
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    // Reads: EVAL, BIND and PRODUCT's first word in stage 0, DOT in stage 1,
    // SCALE and PRODUCT's second word in stage 2. Writes come from the write
    // register alone.
    logic         read_first;
    logic         read_dot;
    logic         read_late;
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
        read_first = busy[0] && (eval_stage[0] || bind_stage[0] || product_stage[0]);
        read_dot = busy[1] && dot_stage[1];
        read_late = busy[2] && (scale_stage[2] || product_stage[2]);
        read_request = read_first || read_dot || read_late;
        read_bank = (read_first && bank_stage[0]) || (read_dot && bank_stage[1]) || (read_late && bank_stage[2]);
        read_address = ({8{read_first}} & address_stage[0])
                     | ({8{read_dot}} & address_stage[1])
                     | ({8{read_late}} & address_stage[2]);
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

    // Issue cycles after stage 0:
    //   EVAL     0 coef*data, 2 a0*m, 4 a1*m
    //   PRODUCT  0 coef*data, 2 a0*m, 3 a1*m, 4 b0*a0m, 5 b1*a1m, 7 (b0+b1)*s
    //   BIND 2, DOT 3, SCALE 4
    // where s = (alpha + alpha^2)(a0m + a1m). The selects are decoded a cycle
    // ahead into flops, and operand b is loaded a cycle ahead but where it
    // comes straight from the product. This keeps the operand muxes in
    // front of the multiplier's first stage to two levels.
    logic        select_coef;
    logic        select_low;
    logic        select_high;
    logic        select_sum;
    logic        take_product;
    logic        next_eval_a0;
    logic        next_eval_a1;
    logic        next_product_a0;
    logic        next_product_a1;
    logic        next_product_b0;
    logic        next_product_b1;
    logic        next_product_sum;
    logic        next_bind;
    logic        next_dot;
    logic        next_scale;
    logic [63:0] word_low;
    logic [63:0] word_high;
    logic [63:0] multiplier_a;
    logic [63:0] multiplier_b;
    logic [63:0] operand_b;
    logic [63:0] m;
    logic [63:0] product;

    always_comb begin
        next_eval_a0 = busy[1] && eval_stage[1];
        next_eval_a1 = busy[3] && eval_stage[3];
        next_product_a0 = busy[1] && product_stage[1];
        next_product_a1 = busy[2] && product_stage[2];
        next_product_b0 = busy[3] && product_stage[3];
        next_product_b1 = busy[4] && product_stage[4];
        next_product_sum = busy[6] && product_stage[6];
        next_bind = busy[1] && bind_stage[1];
        next_dot = busy[2] && dot_stage[2];
        next_scale = busy[3] && scale_stage[3];
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            select_coef <= 1'b0;
            select_low <= 1'b0;
            select_high <= 1'b0;
            select_sum <= 1'b0;
            take_product <= 1'b0;
        end else begin
            select_coef <= incoming_start;
            select_low <= next_eval_a0 || next_product_a0 || next_product_b0
                       || (next_dot && !half_stage[2]) || (next_scale && !half_stage[3]);
            select_high <= next_eval_a1 || next_product_a1 || next_product_b1
                        || (next_dot && half_stage[2]) || (next_scale && half_stage[3]);
            select_sum <= next_bind || next_product_sum;
            take_product <= next_eval_a0 || next_product_a0 || next_product_b0 || next_product_b1;
        end
    end

    always_ff @(posedge gated_clk) begin
        operand_b <= ({64{incoming_start}} & op_data)
                   | ({64{next_bind}} & r)
                   | ({64{next_dot}} & data_2)
                   | ({64{next_scale}} & coef)
                   | ({64{next_eval_a1 || next_product_sum}} & m)
                   | ({64{next_product_a1}} & product);
    end

    always_comb begin
        word_low = word[63:0];
        word_high = word[127:64];
        multiplier_a = ({64{select_coef}} & coef)
                     | ({64{select_low}} & word_low)
                     | ({64{select_high}} & word_high)
                     | ({64{select_sum}} & (word_low ^ word_high));
        multiplier_b = take_product ? product : operand_b;
    end

    gf_mult u_mult (
        .clk     (gated_clk),
        .a       (multiplier_a),
        .b       (multiplier_b),
        .product (product)
    );

    // ------------------------------------------------------------------------
    // Products held for later slots
    // ------------------------------------------------------------------------

    logic        load_m;
    logic        load_s;
    logic        load_a0_m;
    logic [63:0] a0_m;
    logic [63:0] a_sum;
    logic [63:0] alpha_a_sum;
    logic [63:0] a_sum_scaled;
    logic [63:0] s;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            load_m <= 1'b0;
            load_s <= 1'b0;
            load_a0_m <= 1'b0;
        end else begin
            load_m <= next_eval_a0;
            load_s <= busy[4] && product_stage[4];
            load_a0_m <= busy[3] && (eval_stage[3] || product_stage[3]);
        end
    end

    // Register m holds m for an EVAL's last slot, and s for a PRODUCT's,
    // with s = alpha (a_sum + alpha a_sum) and a_sum = a0m + a1m.
    assign a_sum = a0_m ^ product;
    assign a_sum_scaled = a_sum ^ alpha_a_sum;

    gf_mul_x u_alpha_a_sum (
        .value   (a_sum),
        .product (alpha_a_sum)
    );

    gf_mul_x u_alpha_s (
        .value   (a_sum_scaled),
        .product (s)
    );

    always_ff @(posedge gated_clk) begin
        if (load_m) begin
            m <= product;
        end else if (load_s) begin
            m <= s;
        end
        if (load_a0_m) begin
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
    assign bind_write = busy[4] && bind_stage[4] && address_stage[4][0];

    // The BIND of word 2a + 1 follows that of word 2a in the next cycle, so
    // bound_even needs to hold the even half for one cycle only.
    always_ff @(posedge gated_clk) begin
        bind_low_3 <= word_low;
        bind_low_4 <= bind_low_3;
        bound_even <= bound;
        if (load_valid) begin
            write_bank <= 1'b0;
            write_address <= load_address;
            write_data <= load_data;
        end else if (bind_write) begin
            write_bank <= !bank_stage[4];
            write_address <= {1'b0, address_stage[4][7:1]};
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
    // Accumulators
    // ------------------------------------------------------------------------

    // Terms by cycle after stage 0:
    //   EVAL     acc0 a0m at 4, acc1 a1m and acc2 a0m + alpha (a0m + a1m) at 6
    //   DOT      acc0 at 5
    //   PRODUCT  acc0 b0 a0m and acc2 (1 + alpha) b0 a0m at 6,
    //            acc1 b1 a1m and acc2 alpha b1 a1m at 7, acc2 (b0 + b1) s at 9
    // The three acc2 terms of a PRODUCT add up to (a0m + alpha (a0m + a1m))
    // (b0 + alpha (b0 + b1)), so that the word b needs no register of its own.
    logic        add0;
    logic        add1;
    logic        add2_a0_m;
    logic        add2_product;
    logic        add2_alpha;
    logic [63:0] acc0;
    logic [63:0] acc1;
    logic [63:0] acc2;
    logic [63:0] alpha_in;
    logic [63:0] alpha_out;
    logic [63:0] acc2_term;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            add0 <= 1'b0;
            add1 <= 1'b0;
            add2_a0_m <= 1'b0;
            add2_product <= 1'b0;
            add2_alpha <= 1'b0;
        end else begin
            add0 <= (busy[3] && eval_stage[3]) || (busy[4] && dot_stage[4]) || (busy[5] && product_stage[5]);
            add1 <= (busy[5] && eval_stage[5]) || (busy[6] && product_stage[6]);
            add2_a0_m <= busy[5] && eval_stage[5];
            add2_product <= (busy[5] && product_stage[5]) || (busy[8] && product_stage[8]);
            add2_alpha <= (busy[5] && (eval_stage[5] || product_stage[5])) || (busy[6] && product_stage[6]);
        end
    end

    assign alpha_in = ({64{add2_a0_m}} & a0_m) ^ ({64{add2_alpha}} & product);

    gf_mul_x u_alpha_term (
        .value   (alpha_in),
        .product (alpha_out)
    );

    assign acc2_term = ({64{add2_a0_m}} & a0_m) ^ ({64{add2_product}} & product) ^ alpha_out;

    // ------------------------------------------------------------------------
    // Emission
    // ------------------------------------------------------------------------

    // acc0 is taken into emitted0 a cycle ahead of the emission and cleared,
    // because the next pass may add to it in that cycle. acc1 and acc2 are
    // emitted from the registers and cleared behind the emission.
    logic        own_emission;
    logic        clear0;
    logic        clear12;
    logic [63:0] emitted0;

    always_comb begin
        own_emission = (emit[7] && busy[7]) || (product_emit[11] && busy[11]);
        clear0 = (emit[6] && busy[6] && !scale_stage[6]) || (product_emit[10] && busy[10]);
        clear12 = (emit[7] && busy[7] && !scale_stage[7]) || (product_emit[11] && busy[11]);
    end

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            acc0 <= '0;
            acc1 <= '0;
            acc2 <= '0;
        end else begin
            acc0 <= ({64{!clear0}} & acc0) ^ ({64{add0}} & product);
            acc1 <= ({64{!clear12}} & acc1) ^ ({64{add1}} & product);
            acc2 <= ({64{!clear12}} & acc2) ^ acc2_term;
        end
        emitted0 <= (busy[6] && scale_stage[6]) ? product : acc0;
    end

    assign result_valid = emit[7] || product_emit[11];
    assign result0 = {64{own_emission}} & emitted0;
    assign result1 = {64{clear12}} & acc1;
    assign result2 = {64{clear12}} & acc2;

    // ------------------------------------------------------------------------
    // Hazard checks
    // ------------------------------------------------------------------------

    // The operation spacing rules keep the multiplier, the word register,
    // the banks, the write register and the accumulators to one user at a
    // time. These catch a sequence that breaks them. They are for
    // simulation alone, and judge nothing until a reset has acted on the
    // lane (a gate-level run starts from random register values, and the
    // lane's reset is itself a register) nor in test mode, where scan
    // shifting fills the registers with test data. A return to functional
    // mode waits for a reset again.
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
        $onehot0({incoming_start, next_eval_a0, next_eval_a1, next_product_a0, next_product_a1, next_product_b0,
                  next_product_b1, next_product_sum, next_bind, next_dot, next_scale}));

    read_one_user : assert property (@(posedge clk) disable iff (checks_off)
        $onehot0({read_first, read_dot, busy[2] && scale_stage[2], busy[2] && product_stage[2]}));

    // A read lands in the word register two cycles after its request.
    eval_word_held : assert property (@(posedge clk) disable iff (checks_off)
        busy[4] && eval_stage[4] |-> !$past(read_request, 2) && !$past(read_request, 3));

    product_first_word_held : assert property (@(posedge clk) disable iff (checks_off)
        busy[3] && product_stage[3] |-> !$past(read_request, 2));

    product_second_word_held : assert property (@(posedge clk) disable iff (checks_off)
        busy[7] && product_stage[7] |-> !$past(read_request, 2) && !$past(read_request, 3) && !$past(read_request, 4));

    bank_one_access : assert property (@(posedge clk) disable iff (checks_off)
        !(read_request && write_valid && read_bank == write_bank));

    write_one_user : assert property (@(posedge clk) disable iff (checks_off)
        !(load_valid && bind_write));

    emission_one_user : assert property (@(posedge clk) disable iff (checks_off)
        !(emit[7] && product_emit[11]));

    // A term in the cycle that emits acc1 and acc2 would be lost.
    no_term_at_emission : assert property (@(posedge clk) disable iff (checks_off)
        clear12 |-> !add1 && !add2_a0_m && !add2_product && !add2_alpha);
`endif

endmodule
