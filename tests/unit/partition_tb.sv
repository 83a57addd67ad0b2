// ============================================================================
// partition_tb.sv : partition lane operations against a contract model
// ============================================================================

module partition_tb;

    localparam int LANES = 4;

    localparam logic [2:0] NOP     = 3'd0;
    localparam logic [2:0] EVAL    = 3'd1;
    localparam logic [2:0] BIND    = 3'd2;
    localparam logic [2:0] DOT     = 3'd3;
    localparam logic [2:0] SCALE   = 3'd4;
    localparam logic [2:0] FLUSH   = 3'd5;
    localparam logic [2:0] COEF    = 3'd6;
    localparam logic [2:0] PRODUCT = 3'd7;

    // Operation spacing that the lanes require
    localparam int KIND_GAP         = 6;
    localparam int PRODUCT_KIND_GAP = 12;
    localparam int CHALLENGE_GAP    = 3;
    localparam int LOAD_GAP         = 6;

    // Latencies from the edge that samples an operation at the pins
    localparam int SUM_LATENCY         = 9;
    localparam int PRODUCT_SUM_LATENCY = 13;
    localparam int EVAL_READ_TO_SUM    = 7;
    localparam int PRODUCT_READ_TO_SUM = 9;

    // A BIND pair's word is written if rst_n stays high at the edge that
    // samples the pair's second BIND and at the five edges after it.
    localparam int BIND_WRITE_EDGES = 6;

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
    logic [7:0]   bc_addr_b;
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
        .bc_addr_b (bc_addr_b),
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

    // A load beat with an element of its own in each half of each lane's
    // word, so that no two lanes' or halves' terms cancel in a sum
    function automatic logic [255:0] random_line();
        return {random_element(), random_element(), random_element(), random_element()};
    endfunction

    // Value at alpha of the line through (0, low) and (1, high)
    function automatic logic [63:0] at_alpha(input logic [63:0] low, input logic [63:0] high);
        return low ^ multiply(64'h2, low ^ high);
    endfunction

    // ------------------------------------------------------------------------
    // Contract model
    // ------------------------------------------------------------------------

    // An emission reaches the sum register latency edges after the edge that
    // samples its operation, which is the edge after issue_edge.
    typedef struct {
        logic [63:0] value [3];
        int          issue_edge;
        int          latency;
        logic [2:0]  kind;
    } emission_t;

    // A BIND write that a reset may still stop
    typedef struct {
        int           issue_edge;
        int           lane;
        logic         bank;
        logic [7:0]   address;
        logic [127:0] old_word;
    } bind_write_t;

    logic [127:0] bank_model [LANES][2][256];
    logic [63:0]  coef_model [LANES];
    logic [63:0]  acc_model [LANES][3];
    logic [63:0]  even_model [LANES];
    logic [63:0]  r_model;
    emission_t    expected [$];
    bind_write_t  bind_writes [$];
    int           errors = 0;

    // Address bits that each kind's bank reads have set and cleared, by
    // operation code; entry 0 holds PRODUCT's second word.
    logic [7:0]   read_ones [8] = '{default: '0};
    logic [7:0]   read_zeros [8] = '{default: '0};

    function automatic logic [63:0] half_of(input logic [127:0] word, input logic half);
        return half ? word[127:64] : word[63:0];
    endfunction

    function automatic void emit_accumulators(input logic [3:0] mask, input logic [2:0] kind);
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
        emission.latency = kind == PRODUCT ? PRODUCT_SUM_LATENCY : SUM_LATENCY;
        emission.kind = mask != '0 ? kind : NOP;
        expected.push_back(emission);
    endfunction

    // The model's multiply takes an unknown bit as 0, so a read of a word
    // that was never written would pass unnoticed.
    function automatic void check_written(input logic [7:0] address, input logic bank, input logic [3:0] mask);
        for (int i = 0; i < LANES; i++) begin
            if (mask[i] && $isunknown(bank_model[i][bank][address])) begin
                errors++;
                $display("ERROR testbench reads unwritten word %0d of bank %0d in lane %0d", address, bank, i);
            end
        end
    endfunction

    function automatic void model_operation(input logic [2:0] code, input logic last, input logic [7:0] address,
                                            input logic [7:0] address_b, input logic bank, input logic half,
                                            input logic [3:0] mask, input logic [63:0] data);
        logic [63:0] a0;
        logic [63:0] a1;
        logic [63:0] b0;
        logic [63:0] b1;
        logic [63:0] m;
        logic [63:0] a0_m;
        logic [63:0] a1_m;
        logic [63:0] bound;
        emission_t   emission;
        bind_write_t pending;

        if (code inside {EVAL, BIND, DOT, SCALE, PRODUCT}) begin
            check_written(address, bank, mask);
            if (mask != '0) begin
                read_ones[code] |= address;
                read_zeros[code] |= ~address;
            end
        end
        if (code == PRODUCT) begin
            check_written(address_b, bank, mask);
            if (mask != '0) begin
                read_ones[0] |= address_b;
                read_zeros[0] |= ~address_b;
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
                        acc_model[i][2] ^= at_alpha(a0_m, a1_m);
                    end
                end
                if (last) begin
                    emit_accumulators(mask, EVAL);
                end
            end

            PRODUCT: begin
                for (int i = 0; i < LANES; i++) begin
                    if (mask[i]) begin
                        a0 = bank_model[i][bank][address][63:0];
                        a1 = bank_model[i][bank][address][127:64];
                        b0 = bank_model[i][bank][address_b][63:0];
                        b1 = bank_model[i][bank][address_b][127:64];
                        m = multiply(coef_model[i], data);
                        a0_m = multiply(a0, m);
                        a1_m = multiply(a1, m);
                        acc_model[i][0] ^= multiply(a0_m, b0);
                        acc_model[i][1] ^= multiply(a1_m, b1);
                        acc_model[i][2] ^= multiply(at_alpha(a0_m, a1_m), at_alpha(b0, b1));
                    end
                end
                if (last) begin
                    emit_accumulators(mask, PRODUCT);
                end
            end

            BIND: begin
                for (int i = 0; i < LANES; i++) begin
                    if (mask[i]) begin
                        a0 = bank_model[i][bank][address][63:0];
                        a1 = bank_model[i][bank][address][127:64];
                        bound = a0 ^ multiply(r_model, a0 ^ a1);
                        if (address[0]) begin
                            pending.issue_edge = edges;
                            pending.lane = i;
                            pending.bank = !bank;
                            pending.address = address >> 1;
                            pending.old_word = bank_model[i][!bank][address >> 1];
                            bind_writes.push_back(pending);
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
                    emit_accumulators(mask, DOT);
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
                emission.latency = SUM_LATENCY;
                emission.kind = SCALE;
                expected.push_back(emission);
            end

            FLUSH: begin
                emit_accumulators(mask, FLUSH);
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

    int          slot = 0;
    int          last_operation_slot = -100;
    int          last_slot [8];
    int          last_evaluation_slot = -100;
    logic [2:0]  last_evaluation = NOP;
    int          last_bind_slot = -100;
    int          last_load_slot = -100;
    int          extra_gap = 0;
    logic        last_bind_target = 1'b0;
    logic        reset_release = 1'b0;
    logic        challenge_pending = 1'b0;
    logic [63:0] challenge_value;
    int          evaluation_gaps [16];

    function automatic void forget_operations();
        last_operation_slot = -100;
        foreach (last_slot[k]) begin
            last_slot[k] = -100;
        end
        last_evaluation_slot = -100;
        last_evaluation = NOP;
        last_bind_slot = -100;
        last_load_slot = -100;
    endfunction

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
        bc_addr_b = 8'($urandom());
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

    function automatic bit evaluating(input logic [2:0] code);
        return code inside {EVAL, PRODUCT};
    endfunction

    // The partition contract's spacing rules for an operation in slot at
    function automatic bit legal(input logic [2:0] code, input logic bank, input int at);
        int gap;
        if (at <= last_operation_slot || at - last_load_slot < LOAD_GAP) begin
            return 1'b0;
        end
        for (int kind = 1; kind < 8; kind++) begin
            if (kind != code && !(evaluating(code) && evaluating(3'(kind)))
                && at - last_slot[kind] < (kind == PRODUCT ? PRODUCT_KIND_GAP : KIND_GAP)) begin
                return 1'b0;
            end
        end
        if (evaluating(code)) begin
            gap = at - last_evaluation_slot;
            if (last_evaluation == EVAL && !(gap == 3 || gap >= 5)) begin
                return 1'b0;
            end
            if (last_evaluation == PRODUCT && !(gap == 6 || gap >= 8)) begin
                return 1'b0;
            end
        end
        if (!(code inside {FLUSH, COEF}) && bank == last_bind_target && at - last_bind_slot < KIND_GAP) begin
            return 1'b0;
        end
        if (challenge_pending && at - last_bind_slot < CHALLENGE_GAP) begin
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // An operation in the first legal slot after a random gap, or in slot at
    // when given, which must then be legal.
    task automatic send(input logic [2:0] code, input logic last, input logic [7:0] address, input logic bank,
                        input logic half, input logic [3:0] mask, input logic [63:0] data,
                        input logic [7:0] address_b = 8'd0, input int at = -1);
        int chosen;
        if (at < 0) begin
            chosen = last_operation_slot + 1 + (extra_gap > 0 ? int'($urandom_range(0, extra_gap)) : 0);
            while (!legal(code, bank, chosen)) begin
                chosen++;
            end
        end else begin
            chosen = at;
            if (!legal(code, bank, chosen) || chosen <= slot) begin
                errors++;
                $display("ERROR testbench places operation %0d in slot %0d against the contract", code, chosen);
            end
        end
        wait_until(chosen);

        bc_valid = 1'b1;
        bc_op = code;
        bc_last = last;
        bc_addr = address;
        bc_addr_b = address_b;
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
        model_operation(code, last, address, address_b, bank, half, mask, data);

        if (evaluating(code)) begin
            if (last_evaluation != NOP && slot - last_evaluation_slot < 16) begin
                evaluation_gaps[slot - last_evaluation_slot]++;
            end
            last_evaluation_slot = slot;
            last_evaluation = code;
        end
        last_operation_slot = slot;
        last_slot[code] = slot;
        if (code == BIND) begin
            last_bind_slot = slot;
            last_bind_target = !bank;
        end
    endtask

    // A NOP with valid set shares a cycle with nothing and has no effect.
    task automatic send_nop();
        next_cycle();
        bc_valid = 1'b1;
        bc_op = NOP;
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
                send_load(1'(select), 8'(word), random_line());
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

    // A word of bank that every lane holds, below limit
    function automatic logic [7:0] written_word(input logic bank, input int limit);
        logic [7:0] address;
        for (int tries = 0; tries < 64; tries++) begin
            address = 8'($urandom_range(0, limit - 1));
            if (!$isunknown(bank_model[0][bank][address]) && !$isunknown(bank_model[1][bank][address])
                && !$isunknown(bank_model[2][bank][address]) && !$isunknown(bank_model[3][bank][address])) begin
                return address;
            end
        end
        return 8'd0;
    endfunction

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

    task automatic product_pass(input int count, input logic bank, input logic [3:0] mask, input int limit,
                                input logic last = 1'b1);
        for (int n = 0; n < count; n++) begin
            send(PRODUCT, last && n == count - 1, written_word(bank, limit), bank, 1'($urandom()), mask,
                 random_element(), written_word(bank, limit));
        end
    endtask

    // EVAL and PRODUCT in any order, each at a legal gap after the one
    // before: 3 or 5 and more after an EVAL, 6 or 8 and more after a PRODUCT.
    task automatic mixed_pass(input int count, input logic bank, input logic [3:0] mask, input int limit,
                              input logic last = 1'b1);
        logic [2:0] code;
        int         gap;
        int         at;
        for (int n = 0; n < count; n++) begin
            code = ($urandom() % 2) ? PRODUCT : EVAL;
            if (last_evaluation == EVAL) begin
                case ($urandom_range(0, 4))
                    0, 1: gap = 3;
                    2: gap = 5;
                    3: gap = 6;
                    default: gap = $urandom_range(7, 12);
                endcase
            end else begin
                case ($urandom_range(0, 3))
                    0, 1: gap = 6;
                    2: gap = 8;
                    default: gap = $urandom_range(9, 14);
                endcase
            end
            at = last_evaluation_slot + gap > slot ? last_evaluation_slot + gap : slot + 1;
            while (!legal(code, bank, at)) begin
                at++;
            end
            send(code, last && n == count - 1, written_word(bank, limit), bank, 1'($urandom()), mask,
                 random_element(), written_word(bank, limit), at);
        end
    endtask

    // The challenge goes alone ahead of the pass or with its first BIND.
    // Each pair of words 2a and 2a + 1 goes in consecutive cycles.
    task automatic bind_pass(input int words, input logic bank, input logic [3:0] mask);
        if ($urandom() % 2) begin
            send_challenge(random_element());
        end else begin
            challenge_pending = 1'b1;
            challenge_value = random_element();
        end
        for (int word = 0; word < words; word += 2) begin
            send(BIND, 1'($urandom()), 8'(word), bank, 1'($urandom()), mask, random_element());
            send(BIND, 1'($urandom()), 8'(word + 1), bank, 1'($urandom()), mask, random_element(),
                 8'($urandom()), slot + 1);
        end
    endtask

    task automatic dot_pass(input int words, input logic bank, input logic [3:0] mask, input logic last,
                            input int first = 0);
        for (int word = 0; word < words; word++) begin
            send(DOT, last && word == words - 1, 8'(first + word), bank, 1'($urandom()), mask, random_element());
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

    // DOT and SCALE over every word of a full bank, each DOT pass of 32
    // words with its own emission
    task automatic gather_sweep(input logic bank);
        for (int first = 0; first < 256; first += 32) begin
            dot_pass(32, bank, 4'($urandom_range(1, 15)), 1'b1, first);
        end
        for (int word = 0; word < 256; word++) begin
            send(SCALE, 1'($urandom()), 8'(word), bank, 1'($urandom()), 4'($urandom_range(1, 15)), random_element());
        end
    endtask

    // Both halves of a word in each lane, read back one lane at a time
    task automatic read_word(input logic [7:0] address, input logic bank);
        for (int i = 0; i < LANES; i++) begin
            send(COEF, 1'b0, 8'd0, 1'b0, 1'b0, 4'(1 << i), 64'd1);
        end
        for (int i = 0; i < LANES; i++) begin
            for (int half = 0; half < 2; half++) begin
                send(SCALE, 1'b0, address, bank, 1'(half), 4'(1 << i), random_element());
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    int reset_edge = -1000;
    int first_reset_edge = -1;

    // Emissions that would reach the sum register after the reset takes
    // effect are dropped from the model, and the accumulators are cleared.
    // BIND writes that the reset stops leave their words as they were.
    task automatic pulse_reset(input int cycles);
        next_cycle();
        rst_n = 1'b0;
        reset_edge = edges;
        if (first_reset_edge < 0) begin
            first_reset_edge = edges;
        end
        for (int n = expected.size() - 1; n >= 0; n--) begin
            if (expected[n].issue_edge + expected[n].latency + 1 > reset_edge + 1) begin
                expected.delete(n);
            end
        end
        for (int n = bind_writes.size() - 1; n >= 0; n--) begin
            if (reset_edge < bind_writes[n].issue_edge + BIND_WRITE_EDGES) begin
                bank_model[bind_writes[n].lane][bind_writes[n].bank][bind_writes[n].address] = bind_writes[n].old_word;
            end
        end
        bind_writes.delete();
        for (int i = 0; i < LANES; i++) begin
            for (int k = 0; k < 3; k++) begin
                acc_model[i][k] = '0;
            end
        end
        idle(cycles - 1);
        reset_release = 1'b1;
        forget_operations();
    endtask

    // A reset that arrives delay cycles after the second BIND of a pair.
    // The pair's word is then checked in every lane.
    task automatic reset_behind_bind(input int delay);
        logic [7:0] word;
        word = 8'(2 * $urandom_range(0, 31));
        send_challenge(random_element());
        send(BIND, 1'b0, word, 1'b0, 1'b0, 4'b1111, random_element());
        send(BIND, 1'b0, word + 8'd1, 1'b0, 1'b0, 4'b1111, random_element(), 8'd0, slot + 1);
        idle(delay - 1);
        pulse_reset(2);
        read_word(word >> 1, 1'b1);
        drain();
    endtask

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------

    int emissions = 0;
    int product_emissions = 0;
    int eval_emissions = 0;
    int latency_seen [8];
    int last_read_edge = -1000;
    int worst_eval_read = 0;
    int worst_product_read = 0;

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
                    latency = edges - want.issue_edge - 1;
                    latency_seen[want.kind] = latency;
                    if (latency != want.latency) begin
                        errors++;
                        $display("ERROR edge %0d: emission of operation %0d after %0d cycles, not %0d",
                                 edges, want.kind, latency, want.latency);
                    end
                    if (sum_data0 !== want.value[0] || sum_data1 !== want.value[1] || sum_data2 !== want.value[2]) begin
                        errors++;
                        if (errors <= 20) begin
                            $display("ERROR edge %0d: sums %h %h %h expected %h %h %h", edges,
                                     sum_data0, sum_data1, sum_data2, want.value[0], want.value[1], want.value[2]);
                        end
                    end
                    if (want.kind == EVAL) begin
                        eval_emissions++;
`ifndef PORTS_ONLY
                        if (edges - last_read_edge > worst_eval_read) begin
                            worst_eval_read = edges - last_read_edge;
                        end
`endif
                    end
                    if (want.kind == PRODUCT) begin
                        product_emissions++;
`ifndef PORTS_ONLY
                        if (edges - last_read_edge > worst_product_read) begin
                            worst_product_read = edges - last_read_edge;
                        end
`endif
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequences against the contract
    // ------------------------------------------------------------------------

    // Drives one operation in the next cycle with no check and no model.
    task automatic drive(input logic [2:0] code, input logic last, input logic [7:0] address,
                         input logic [7:0] address_b, input logic bank);
        next_cycle();
        bc_valid = 1'b1;
        bc_op = code;
        bc_last = last;
        bc_addr = address;
        bc_addr_b = address_b;
        bc_bank = bank;
        bc_half = 1'b0;
        bc_mask = 4'b1111;
        bc_data = random_element();
    endtask

    // Each sequence breaks one rule of the contract, and the run must then
    // stop on the assertions named with it.
    task automatic break_contract(input string name);
        idle(12);
        case (name)
            // evaluation_spacing, multiplier_one_user
            "eval_gap_4": begin
                drive(EVAL, 1'b0, 8'd1, 8'd0, 1'b0);
                idle(3);
                drive(EVAL, 1'b1, 8'd2, 8'd0, 1'b0);
            end
            // evaluation_spacing, multiplier_one_user
            "eval_after_product_7": begin
                drive(PRODUCT, 1'b0, 8'd1, 8'd2, 1'b0);
                idle(6);
                drive(EVAL, 1'b1, 8'd3, 8'd0, 1'b0);
            end
            // evaluation_spacing, product_second_word_held
            "eval_after_product_5": begin
                drive(PRODUCT, 1'b0, 8'd1, 8'd2, 1'b0);
                idle(4);
                drive(EVAL, 1'b1, 8'd3, 8'd0, 1'b0);
            end
            // evaluation_spacing, product_first_word_held
            "product_gap_1": begin
                drive(PRODUCT, 1'b0, 8'd1, 8'd2, 1'b0);
                drive(PRODUCT, 1'b1, 8'd3, 8'd4, 1'b0);
            end
            // evaluation_spacing, read_one_user
            "eval_after_product_2": begin
                drive(PRODUCT, 1'b0, 8'd1, 8'd2, 1'b0);
                idle(1);
                drive(EVAL, 1'b1, 8'd3, 8'd0, 1'b0);
            end
            // kind_spacing, emission_one_user
            "flush_after_product_4": begin
                drive(PRODUCT, 1'b1, 8'd1, 8'd2, 1'b0);
                idle(3);
                drive(FLUSH, 1'b0, 8'd0, 8'd0, 1'b0);
            end
            // kind_spacing, no_term_at_emission
            "flush_after_product_2": begin
                drive(PRODUCT, 1'b0, 8'd1, 8'd2, 1'b0);
                idle(1);
                drive(FLUSH, 1'b0, 8'd0, 8'd0, 1'b0);
            end
            // kind_spacing alone
            "dot_after_product_11": begin
                drive(PRODUCT, 1'b0, 8'd1, 8'd2, 1'b0);
                idle(10);
                drive(DOT, 1'b1, 8'd3, 8'd0, 1'b0);
            end
            // bind_pair_opened, bind_pair_closed
            "bind_pair_split": begin
                drive(BIND, 1'b0, 8'd4, 8'd0, 1'b0);
                idle(1);
                drive(BIND, 1'b0, 8'd5, 8'd0, 1'b0);
            end
            // bind_pair_closed
            "bind_odd_alone": begin
                drive(BIND, 1'b0, 8'd7, 8'd0, 1'b0);
            end
            // read_after_bind, kind_spacing
            "product_after_bind": begin
                drive(BIND, 1'b0, 8'd4, 8'd0, 1'b0);
                drive(BIND, 1'b0, 8'd5, 8'd0, 1'b0);
                idle(2);
                drive(PRODUCT, 1'b1, 8'd2, 8'd2, 1'b1);
            end
            default: begin
                $error("unknown sequence %s", name);
            end
        endcase
        idle(20);
        $display("CONTRACT BROKEN by %s", name);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int    seed;
        int    words;
        logic  bank;
        string broken;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        forget_operations();

        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        pulse_reset(8);

        if ($value$plusargs("break=%s", broken)) begin
            load_all();
            coef_pass();
            break_contract(broken);
            $finish;
        end

        // Full copy round on full banks
        load_all();
        coef_pass();
        eval_pass(256, 1'b0, 4'b1111);
        drain();
        bind_pass(256, 1'b0, 4'b1111);
        eval_pass(128, 1'b1, 4'b1111);
        drain();

        // DOT and SCALE reads over every word of the full bank. The
        // no_gather_sweep argument leaves them out, for the self-test of
        // the read address check below.
        if (!$test$plusargs("no_gather_sweep")) begin
            gather_sweep(1'b0);
            drain();
        end

        // Copy round with product gates: a linear pass, then a product pass
        // that carries bc_last
        eval_pass(64, 1'b1, 4'b1111, 1'b0);
        product_pass(64, 1'b1, 4'b1111, 128);
        drain();

        // Rounds with gaps between operations
        extra_gap = 3;
        bind_pass(128, 1'b1, 4'b1111);
        eval_pass(64, 1'b0, 4'b1111);
        bind_pass(64, 1'b0, 4'b1111);
        product_pass(9, 1'b1, 4'b0111, 32);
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

        // Mixed passes at every legal gap, odd EVAL counts, single PRODUCTs
        // with bc_last, and a product pass left open for a FLUSH
        mixed_pass(40, 1'b0, 4'b1111, 32);
        mixed_pass(25, 1'b1, 4'b1011, 32);
        eval_pass(7, 1'b0, 4'b1111);
        eval_pass(1, 1'b1, 4'b0101);
        product_pass(1, 1'b0, 4'b1111, 32);
        product_pass(1, 1'b1, 4'b0010, 32);
        product_pass(5, 1'b0, 4'b1100, 32, 1'b0);
        flush_each();
        drain();

        // Random passes, masks and idle cycles
        for (int pass = 0; pass < 50; pass++) begin
            extra_gap = $urandom_range(0, 2);
            words = 2 * $urandom_range(1, 12);
            bank = 1'($urandom());
            case ($urandom_range(0, 8))
                0: eval_pass(words - int'($urandom_range(0, 1)), bank, 4'($urandom()));
                1: bind_pass(words, bank, 4'($urandom()));
                2: dot_pass(words, bank, 4'($urandom()), 1'($urandom()));
                3: scale_pass(words, bank);
                4: flush_each();
                5: coef_pass();
                6: product_pass(words, bank, 4'($urandom()), 24, 1'($urandom()));
                7: mixed_pass(words, bank, 4'($urandom()), 24, 1'($urandom()));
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
        send_load(1'b0, 8'd5, random_line());
        idle(2);
        send_load(1'b1, 8'd5, random_line());
        coef_pass();
        eval_pass(8, 1'b0, 4'b1111);
        drain();
        bind_pass(16, 1'b0, 4'b1111);
        pulse_reset(2);
        load_all();
        coef_pass();
        product_pass(12, 1'b0, 4'b1111, 256);
        pulse_reset(4);
        coef_pass();
        eval_pass(16, 1'b0, 4'b1111);
        drain();

        // Reset while a BIND pair's write is on its way, at each distance
        for (int delay = 1; delay <= BIND_WRITE_EDGES + 2; delay++) begin
            reset_behind_bind(delay);
        end

`ifdef PORTS_ONLY
        $display("emissions %0d (%0d EVAL, %0d PRODUCT), latency %0d cycles, PRODUCT %0d (bank reads not probed)",
                 emissions, eval_emissions, product_emissions, latency_seen[EVAL], latency_seen[PRODUCT]);
`else
        $display("emissions %0d (%0d EVAL, %0d PRODUCT), latency %0d cycles, PRODUCT %0d, last read to sum register %0d cycles, PRODUCT %0d",
                 emissions, eval_emissions, product_emissions, latency_seen[EVAL], latency_seen[PRODUCT],
                 worst_eval_read, worst_product_read);
        if (worst_eval_read > EVAL_READ_TO_SUM || worst_product_read > PRODUCT_READ_TO_SUM) begin
            errors++;
            $display("ERROR last read to sum register over %0d cycles for EVAL or %0d for PRODUCT",
                     EVAL_READ_TO_SUM, PRODUCT_READ_TO_SUM);
        end
`endif
        // Each kind's bank reads must have set and cleared every address
        // bit, so that a read path that loses an address bit reads a word
        // of other random data and shows at the sums.
        foreach (read_ones[code]) begin
            if (code inside {0, EVAL, BIND, DOT, SCALE, PRODUCT}
                && (read_ones[code] != 8'hFF || read_zeros[code] != 8'hFF)) begin
                errors++;
                $display("ERROR reads of operation %0d%s never had address bits %b set or %b cleared",
                         code == 0 ? PRODUCT : code, code == 0 ? " (second word)" : "",
                         ~read_ones[code], ~read_zeros[code]);
            end
        end
        $display("EVAL and PRODUCT gaps: 3 x%0d, 5 x%0d, 6 x%0d, 8 x%0d",
                 evaluation_gaps[3], evaluation_gaps[5], evaluation_gaps[6], evaluation_gaps[8]);
        if (expected.size() != 0) begin
            errors++;
            $display("ERROR %0d emissions never arrived", expected.size());
        end
        if (eval_emissions == 0 || product_emissions == 0
            || evaluation_gaps[3] == 0 || evaluation_gaps[5] == 0 || evaluation_gaps[6] == 0 || evaluation_gaps[8] == 0) begin
            errors++;
            $display("ERROR an emission kind or an EVAL and PRODUCT gap was never seen");
        end
        if (errors == 0 && emissions > 100) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
