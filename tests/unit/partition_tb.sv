// ============================================================================
// partition_tb.sv : partition lane operations against a contract model
// ============================================================================

module partition_tb;

    localparam int LANES = 4;

    localparam logic [2:0] NOP   = 3'd0;
    localparam logic [2:0] EVAL  = 3'd1;
    localparam logic [2:0] BIND  = 3'd2;
    localparam logic [2:0] DOT   = 3'd3;
    localparam logic [2:0] SCALE = 3'd4;
    localparam logic [2:0] FLUSH = 3'd5;
    localparam logic [2:0] COEF  = 3'd6;

    // Operation spacing that the lanes require
    localparam int KIND_GAP      = 6;
    localparam int EVAL_GAP      = 3;
    localparam int CHALLENGE_GAP = 3;
    localparam int LOAD_GAP      = 6;
    localparam int READ_TO_SUM   = 7;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic         test_mode;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;
    logic         ld_valid;
    logic         ld_sel;
    logic [7:0]   ld_addr;
    logic [255:0] ld_data;
    logic         bc_valid;
    logic [2:0]   bc_op;
    logic         bc_last;
    logic [7:0]   bc_addr;
    logic         bc_bank;
    logic         bc_half;
    logic [3:0]   bc_mask;
    logic [63:0]  bc_data;
    logic         ch_valid;
    logic [63:0]  ch_data;
    logic         sum_valid;
    logic [63:0]  sum_data0;
    logic [63:0]  sum_data1;
    logic [63:0]  sum_data2;

    gkr_partition dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .ld_valid  (ld_valid),
        .ld_sel    (ld_sel),
        .ld_addr   (ld_addr),
        .ld_data   (ld_data),
        .bc_valid  (bc_valid),
        .bc_op     (bc_op),
        .bc_last   (bc_last),
        .bc_addr   (bc_addr),
        .bc_bank   (bc_bank),
        .bc_half   (bc_half),
        .bc_mask   (bc_mask),
        .bc_data   (bc_data),
        .ch_valid  (ch_valid),
        .ch_data   (ch_data),
        .sum_valid (sum_valid),
        .sum_data0 (sum_data0),
        .sum_data1 (sum_data1),
        .sum_data2 (sum_data2)
    );

    initial clk = 1'b0;

    always #1 clk = ~clk;

    int edges = 0;

    always @(posedge clk) begin
        edges <= edges + 1;
    end

    // ------------------------------------------------------------------------
    // Field arithmetic
    // ------------------------------------------------------------------------

    function automatic logic [63:0] multiply(input logic [63:0] x, input logic [63:0] y);
        logic [63:0] sum;
        sum = '0;
        for (int i = 63; i >= 0; i--) begin
            sum = {sum[62:0], 1'b0} ^ (sum[63] ? 64'h1B : 64'h0);
            if (y[i]) begin
                sum = sum ^ x;
            end
        end
        return sum;
    endfunction

    function automatic logic [63:0] random_element();
        return {$urandom(), $urandom()};
    endfunction

    // ------------------------------------------------------------------------
    // Contract model
    // ------------------------------------------------------------------------

    typedef struct {
        logic [63:0] value [3];
        int          issue_edge;
        logic        eval_last;
    } emission_t;

    logic [127:0] bank_model [LANES][2][256];
    logic [63:0]  coef_model [LANES];
    logic [63:0]  acc_model [LANES][3];
    logic [63:0]  even_model [LANES];
    logic [63:0]  r_model;
    emission_t    expected [$];
    int           errors = 0;

    function automatic logic [63:0] half_of(input logic [127:0] word, input logic half);
        return half ? word[127:64] : word[63:0];
    endfunction

    function automatic void emit_accumulators(input logic [3:0] mask, input logic eval_last);
        emission_t emission;
        for (int k = 0; k < 3; k++) begin
            emission.value[k] = '0;
        end
        for (int i = 0; i < LANES; i++) begin
            if (mask[i]) begin
                for (int k = 0; k < 3; k++) begin
                    emission.value[k] ^= acc_model[i][k];
                    acc_model[i][k] = '0;
                end
            end
        end
        emission.issue_edge = edges;
        emission.eval_last = eval_last && mask != '0;
        expected.push_back(emission);
    endfunction

    function automatic void model_operation(input logic [2:0] code, input logic last, input logic [7:0] address,
                                            input logic bank, input logic half, input logic [3:0] mask,
                                            input logic [63:0] data);
        logic [63:0] a0;
        logic [63:0] a1;
        logic [63:0] m;
        logic [63:0] a0_m;
        logic [63:0] a1_m;
        logic [63:0] bound;
        emission_t   emission;

        // The model's multiply takes an unknown bit as 0, so a read of a word
        // that was never written would pass unnoticed.
        if (code inside {EVAL, BIND, DOT, SCALE}) begin
            for (int i = 0; i < LANES; i++) begin
                if (mask[i] && $isunknown(bank_model[i][bank][address])) begin
                    errors++;
                    $display("ERROR testbench reads unwritten word %0d of bank %0d in lane %0d", address, bank, i);
                end
            end
        end

        case (code)
            EVAL: begin
                for (int i = 0; i < LANES; i++) begin
                    if (mask[i]) begin
                        a0 = bank_model[i][bank][address][63:0];
                        a1 = bank_model[i][bank][address][127:64];
                        m = multiply(coef_model[i], data);
                        a0_m = multiply(a0, m);
                        a1_m = multiply(a1, m);
                        acc_model[i][0] ^= a0_m;
                        acc_model[i][1] ^= a1_m;
                        acc_model[i][2] ^= a0_m ^ multiply(64'h2, a0_m ^ a1_m);
                    end
                end
                if (last) begin
                    emit_accumulators(mask, 1'b1);
                end
            end

            BIND: begin
                for (int i = 0; i < LANES; i++) begin
                    if (mask[i]) begin
                        a0 = bank_model[i][bank][address][63:0];
                        a1 = bank_model[i][bank][address][127:64];
                        bound = a0 ^ multiply(r_model, a0 ^ a1);
                        if (address[0]) begin
                            bank_model[i][!bank][address >> 1] = {bound, even_model[i]};
                        end else begin
                            even_model[i] = bound;
                        end
                    end
                end
            end

            DOT: begin
                for (int i = 0; i < LANES; i++) begin
                    if (mask[i]) begin
                        acc_model[i][0] ^= multiply(half_of(bank_model[i][bank][address], half), data);
                    end
                end
                if (last) begin
                    emit_accumulators(mask, 1'b0);
                end
            end

            SCALE: begin
                emission.value[0] = '0;
                emission.value[1] = '0;
                emission.value[2] = '0;
                for (int i = 0; i < LANES; i++) begin
                    if (mask[i]) begin
                        emission.value[0] ^= multiply(coef_model[i], half_of(bank_model[i][bank][address], half));
                    end
                end
                emission.issue_edge = edges;
                emission.eval_last = 1'b0;
                expected.push_back(emission);
            end

            FLUSH: begin
                emit_accumulators(mask, 1'b0);
            end

            COEF: begin
                for (int i = 0; i < LANES; i++) begin
                    if (mask[i]) begin
                        coef_model[i] = data;
                    end
                end
            end

            default: begin
            end
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Driver
    // ------------------------------------------------------------------------

    int         slot = 0;
    int         last_operation_slot = -100;
    int         last_eval_slot = -100;
    int         last_bind_slot = -100;
    int         last_load_slot = -100;
    logic [2:0] last_kind = NOP;
    int         extra_gap = 0;
    logic       last_bind_target = 1'b0;
    logic       reset_release = 1'b0;
    logic       challenge_pending = 1'b0;
    logic [63:0] challenge_value;

    // Each call ends the previous cycle and drives idle ports with noise.
    task automatic next_cycle();
        @(negedge clk);
        slot++;
        if (reset_release) begin
            rst_n = 1'b1;
            reset_release = 1'b0;
        end
        ld_valid = 1'b0;
        ld_sel = 1'($urandom());
        ld_addr = 8'($urandom());
        ld_data = {8{$urandom()}};
        bc_valid = 1'b0;
        bc_op = 3'($urandom());
        bc_last = 1'($urandom());
        bc_addr = 8'($urandom());
        bc_bank = 1'($urandom());
        bc_half = 1'($urandom());
        bc_mask = 4'($urandom());
        bc_data = random_element();
        ch_valid = 1'b0;
        ch_data = random_element();
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            next_cycle();
        end
    endtask

    task automatic wait_until(input int earliest);
        while (slot + 1 < earliest) begin
            next_cycle();
        end
        next_cycle();
    endtask

    task automatic send(input logic [2:0] code, input logic last, input logic [7:0] address, input logic bank,
                        input logic half, input logic [3:0] mask, input logic [63:0] data);
        int earliest;
        earliest = last_operation_slot + 1 + (extra_gap > 0 ? int'($urandom_range(0, extra_gap)) : 0);
        if (last_kind != NOP && code != last_kind) begin
            earliest = (earliest > last_operation_slot + KIND_GAP) ? earliest : last_operation_slot + KIND_GAP;
        end
        if (code == EVAL) begin
            earliest = (earliest > last_eval_slot + EVAL_GAP) ? earliest : last_eval_slot + EVAL_GAP;
        end
        earliest = (earliest > last_load_slot + LOAD_GAP) ? earliest : last_load_slot + LOAD_GAP;
        if (code inside {EVAL, BIND, DOT, SCALE} && bank == last_bind_target) begin
            earliest = (earliest > last_bind_slot + KIND_GAP) ? earliest : last_bind_slot + KIND_GAP;
        end
        if (challenge_pending) begin
            earliest = (earliest > last_bind_slot + CHALLENGE_GAP) ? earliest : last_bind_slot + CHALLENGE_GAP;
        end
        wait_until(earliest);

        bc_valid = 1'b1;
        bc_op = code;
        bc_last = last;
        bc_addr = address;
        bc_bank = bank;
        bc_half = half;
        bc_mask = mask;
        bc_data = data;
        if (challenge_pending) begin
            ch_valid = 1'b1;
            ch_data = challenge_value;
            r_model = challenge_value;
            challenge_pending = 1'b0;
        end
        model_operation(code, last, address, bank, half, mask, data);

        last_operation_slot = slot;
        last_kind = code;
        if (code == EVAL) begin
            last_eval_slot = slot;
        end
        if (code == BIND) begin
            last_bind_slot = slot;
            last_bind_target = !bank;
        end
    endtask

    // A NOP code with valid set shares a cycle with nothing and has no effect.
    task automatic send_nop();
        next_cycle();
        bc_valid = 1'b1;
        bc_op = ($urandom() % 2) ? NOP : 3'd7;
    endtask

    task automatic send_challenge(input logic [63:0] value);
        wait_until(last_bind_slot + CHALLENGE_GAP);
        ch_valid = 1'b1;
        ch_data = value;
        r_model = value;
    endtask

    task automatic send_load(input logic select, input logic [7:0] address, input logic [255:0] data);
        wait_until(last_operation_slot + LOAD_GAP);
        ld_valid = 1'b1;
        ld_sel = select;
        ld_addr = address;
        ld_data = data;
        bank_model[2 * select][0][address] = data[127:0];
        bank_model[2 * select + 1][0][address] = data[255:128];
        last_load_slot = slot;
    endtask

    task automatic load_all();
        for (int word = 0; word < 256; word++) begin
            for (int select = 0; select < 2; select++) begin
                send_load(1'(select), 8'(word), {8{random_element()}});
            end
        end
    endtask

    task automatic drain();
        int waited;
        waited = 0;
        while (expected.size() > 0 && waited < 64) begin
            next_cycle();
            waited++;
        end
        idle(12);
    endtask

    // ------------------------------------------------------------------------
    // Passes
    // ------------------------------------------------------------------------

    task automatic coef_pass();
        for (int i = 0; i < LANES; i++) begin
            send(COEF, 1'b0, 8'($urandom()), 1'($urandom()), 1'($urandom()), 4'(1 << i), random_element());
        end
    endtask

    task automatic eval_pass(input int words, input logic bank, input logic [3:0] mask, input logic last = 1'b1);
        for (int word = 0; word < words; word++) begin
            send(EVAL, last && word == words - 1, 8'(word), bank, 1'($urandom()), mask, random_element());
        end
    endtask

    // The challenge goes alone ahead of the pass or with its first BIND.
    task automatic bind_pass(input int words, input logic bank, input logic [3:0] mask);
        if ($urandom() % 2) begin
            send_challenge(random_element());
        end else begin
            challenge_pending = 1'b1;
            challenge_value = random_element();
        end
        for (int word = 0; word < words; word++) begin
            send(BIND, 1'($urandom()), 8'(word), bank, 1'($urandom()), mask, random_element());
        end
    endtask

    task automatic dot_pass(input int words, input logic bank, input logic [3:0] mask, input logic last);
        for (int word = 0; word < words; word++) begin
            send(DOT, last && word == words - 1, 8'(word), bank, 1'($urandom()), mask, random_element());
        end
    endtask

    task automatic flush_each();
        for (int i = 0; i < LANES; i++) begin
            send(FLUSH, 1'($urandom()), 8'($urandom()), 1'($urandom()), 1'($urandom()), 4'(1 << i), random_element());
        end
        send(FLUSH, 1'b0, 8'($urandom()), 1'($urandom()), 1'($urandom()), 4'b0000, random_element());
    endtask

    task automatic scale_pass(input int words, input logic bank);
        for (int word = 0; word < words; word++) begin
            send(SCALE, 1'($urandom()), 8'($urandom_range(0, 127)), bank, 1'($urandom()), 4'($urandom()), random_element());
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    int   fixed_latency = -1;
    int   reset_edge = -1000;
    int   first_reset_edge = -1;

    // Emissions that would reach the sum register after the reset takes
    // effect are dropped from the model, and the accumulators are cleared.
    task automatic pulse_reset(input int cycles);
        next_cycle();
        rst_n = 1'b0;
        reset_edge = edges;
        if (first_reset_edge < 0) begin
            first_reset_edge = edges;
        end
        for (int n = expected.size() - 1; n >= 0; n--) begin
            if (fixed_latency < 0 || expected[n].issue_edge + fixed_latency > reset_edge + 1) begin
                expected.delete(n);
            end
        end
        for (int i = 0; i < LANES; i++) begin
            for (int k = 0; k < 3; k++) begin
                acc_model[i][k] = '0;
            end
        end
        idle(cycles - 1);
        reset_release = 1'b1;
        last_operation_slot = -100;
        last_eval_slot = -100;
        last_bind_slot = -100;
        last_load_slot = -100;
        last_kind = NOP;
    endtask

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------

    int emissions = 0;
    int eval_emissions = 0;
    int last_read_edge = -1000;
    int worst_read_to_sum = 0;

    // Reads are seen at the bank macros of every lane. PORTS_ONLY leaves
    // this probe out where the partition is simulated flat, as in the
    // sign-off's mutant runs, and only the ports are checked.
`ifndef PORTS_ONLY
    always @(negedge clk) begin
        if ((dut.lanes[0].u_lane.u_bank0.u_macro.ce_in && !dut.lanes[0].u_lane.u_bank0.u_macro.we_in)
            || (dut.lanes[0].u_lane.u_bank1.u_macro.ce_in && !dut.lanes[0].u_lane.u_bank1.u_macro.we_in)
            || (dut.lanes[1].u_lane.u_bank0.u_macro.ce_in && !dut.lanes[1].u_lane.u_bank0.u_macro.we_in)
            || (dut.lanes[1].u_lane.u_bank1.u_macro.ce_in && !dut.lanes[1].u_lane.u_bank1.u_macro.we_in)
            || (dut.lanes[2].u_lane.u_bank0.u_macro.ce_in && !dut.lanes[2].u_lane.u_bank0.u_macro.we_in)
            || (dut.lanes[2].u_lane.u_bank1.u_macro.ce_in && !dut.lanes[2].u_lane.u_bank1.u_macro.we_in)
            || (dut.lanes[3].u_lane.u_bank0.u_macro.ce_in && !dut.lanes[3].u_lane.u_bank0.u_macro.we_in)
            || (dut.lanes[3].u_lane.u_bank1.u_macro.ce_in && !dut.lanes[3].u_lane.u_bank1.u_macro.we_in)) begin
            last_read_edge = edges + 1;
        end
    end
`endif

    // Outputs are undefined until the first reset has reached the sum register.
    always @(negedge clk) begin
        emission_t want;
        int        latency;
        if (first_reset_edge >= 0 && edges > first_reset_edge + 2) begin
            if ($isunknown(sum_valid)) begin
                errors++;
                $display("ERROR edge %0d: sum_valid unknown", edges);
            end else if (sum_valid) begin
                if (expected.size() == 0) begin
                    errors++;
                    $display("ERROR edge %0d: emission with none expected", edges);
                end else begin
                    want = expected.pop_front();
                    emissions++;
                    latency = edges - want.issue_edge;
                    if (fixed_latency < 0) begin
                        fixed_latency = latency;
                    end else if (latency != fixed_latency) begin
                        errors++;
                        $display("ERROR edge %0d: emission latency %0d, earlier ones %0d", edges, latency, fixed_latency);
                    end
                    if (sum_data0 !== want.value[0] || sum_data1 !== want.value[1] || sum_data2 !== want.value[2]) begin
                        errors++;
                        if (errors <= 20) begin
                            $display("ERROR edge %0d: sums %h %h %h expected %h %h %h", edges,
                                     sum_data0, sum_data1, sum_data2, want.value[0], want.value[1], want.value[2]);
                        end
                    end
                    if (want.eval_last) begin
                        eval_emissions++;
`ifndef PORTS_ONLY
                        if (edges - last_read_edge > worst_read_to_sum) begin
                            worst_read_to_sum = edges - last_read_edge;
                        end
`endif
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int seed;
        int words;
        logic bank;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        pulse_reset(8);

        // Full copy round on full banks
        load_all();
        coef_pass();
        eval_pass(256, 1'b0, 4'b1111);
        drain();
        bind_pass(256, 1'b0, 4'b1111);
        eval_pass(128, 1'b1, 4'b1111);
        drain();

        // Rounds with gaps between operations
        extra_gap = 3;
        bind_pass(128, 1'b1, 4'b1111);
        eval_pass(64, 1'b0, 4'b1111);
        bind_pass(64, 1'b0, 4'b1111);
        extra_gap = 0;

        // A new challenge right behind a BIND pass of the same bank
        bind_pass(64, 1'b0, 4'b1111);

        // Gather and gate passes
        dot_pass(32, 1'b1, 4'b1111, 1'b0);
        flush_each();
        dot_pass(32, 1'b1, 4'b0110, 1'b1);
        coef_pass();
        scale_pass(40, 1'b1);
        drain();

        // Accumulators left open under SCALE, a one-lane FLUSH and a DOT
        // emission whose mask leaves out lanes that still hold sums
        eval_pass(24, 1'b0, 4'b1111, 1'b0);
        scale_pass(12, 1'b0);
        send(FLUSH, 1'b0, 8'd0, 1'b0, 1'b0, 4'b0010, '0);
        dot_pass(8, 1'b0, 4'b0101, 1'b1);
        flush_each();
        drain();

        // Random passes, masks and idle cycles
        for (int pass = 0; pass < 40; pass++) begin
            extra_gap = $urandom_range(0, 2);
            words = 2 * $urandom_range(1, 12);
            bank = 1'($urandom());
            case ($urandom_range(0, 6))
                0: eval_pass(words - int'($urandom_range(0, 1)), bank, 4'($urandom()));
                1: bind_pass(words, bank, 4'($urandom()));
                2: dot_pass(words, bank, 4'($urandom()), 1'($urandom()));
                3: scale_pass(words, bank);
                4: flush_each();
                5: coef_pass();
                default: begin
                    repeat ($urandom_range(1, 4)) begin
                        send_nop();
                    end
                end
            endcase
        end
        extra_gap = 0;
        drain();

        // Reset in mid-traffic, then a load and an operation in the first
        // cycle after each reset
        coef_pass();
        eval_pass(20, 1'b0, 4'b1111);
        pulse_reset(3);
        send(FLUSH, 1'b0, 8'd0, 1'b0, 1'b0, 4'b1111, '0);
        drain();
        scale_pass(30, 1'b0);
        pulse_reset(1);
        send_load(1'b0, 8'd5, {8{random_element()}});
        idle(2);
        send_load(1'b1, 8'd5, {8{random_element()}});
        coef_pass();
        eval_pass(8, 1'b0, 4'b1111);
        drain();
        bind_pass(16, 1'b0, 4'b1111);
        pulse_reset(2);
        load_all();
        coef_pass();
        eval_pass(16, 1'b0, 4'b1111);
        drain();

`ifdef PORTS_ONLY
        $display("emissions %0d, latency %0d cycles, %0d EVAL emissions (bank reads not probed)",
                 emissions, fixed_latency, eval_emissions);
`else
        $display("emissions %0d, latency %0d cycles, last EVAL read to sum register %0d cycles (%0d seen)",
                 emissions, fixed_latency, worst_read_to_sum, eval_emissions);
`endif
        if (expected.size() != 0) begin
            errors++;
            $display("ERROR %0d emissions never arrived", expected.size());
        end
        if (worst_read_to_sum > READ_TO_SUM || eval_emissions == 0) begin
            errors++;
            $display("ERROR last EVAL read to sum register over %0d cycles or unseen", READ_TO_SUM);
        end
        if (errors == 0 && emissions > 100) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
