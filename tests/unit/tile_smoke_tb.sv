// ============================================================================
// tile_smoke_tb.sv : tile bring-up layers checked by the verifier's rules
// ============================================================================

`timescale 1ps/1ps

module tile_smoke_tb;

    localparam int CLOCK_PERIOD = 888;
    localparam int TEST_PERIOD  = 2500;
    localparam int ROUND_LIMIT  = 1060;

    localparam logic [11:0] ADDRESS_ID           = 12'h000;
    localparam logic [11:0] ADDRESS_CTRL         = 12'h004;
    localparam logic [11:0] ADDRESS_SHAPE        = 12'h008;
    localparam logic [11:0] ADDRESS_STATUS       = 12'h00C;
    localparam logic [11:0] ADDRESS_ERROR        = 12'h010;
    localparam logic [11:0] ADDRESS_LAYERS       = 12'h014;
    localparam logic [11:0] ADDRESS_ROUNDS       = 12'h018;
    localparam logic [11:0] ADDRESS_ROUND_CYCLES = 12'h020;

    // Gate kinds and wiring mixes
    localparam int NONE = 0;
    localparam int PASS = 1;
    localparam int ADD  = 2;
    localparam int MUL  = 3;

    localparam int MIX_LINEAR   = 0;
    localparam int MIX_ALL      = 1;
    localparam int MIX_PRODUCT  = 2;
    localparam int MIX_NONE     = 3;
    localparam int MIX_WORKLOAD = 4;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         axi_clk = 1'b0;
    logic         axi_rst_n = 1'b0;
    logic         test_clk = 1'b0;
    logic         test_rst_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [40:0]  scan_in = '0;
    logic [40:0]  scan_out;
    logic [255:0] load_data = '0;
    logic         load_valid = 1'b0;
    logic         load_ready;
    logic [255:0] result_data;
    logic         result_valid;
    logic         result_ready = 1'b1;
    logic [63:0]  challenge_data = '0;
    logic         challenge_valid = 1'b0;
    logic         challenge_ready;
    logic [11:0]  s_axi_awaddr = '0;
    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready = 1'b0;
    logic [11:0]  s_axi_araddr = '0;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready = 1'b0;

    gkr_tile dut (.*);

    always #(CLOCK_PERIOD / 2) clk = ~clk;
    // clk_axi is clk divided by 2, rising with every other clk edge
    initial begin
        #(CLOCK_PERIOD / 2);
        forever begin
            axi_clk = ~axi_clk;
            #(CLOCK_PERIOD);
        end
    end
    always #(TEST_PERIOD / 2) test_clk = ~test_clk;

    // ------------------------------------------------------------------------
    // Field arithmetic
    // ------------------------------------------------------------------------

    localparam logic [63:0] ALPHA = 64'h2;

    function automatic logic [63:0] multiply(input logic [63:0] a, input logic [63:0] b);
        /* verilator no_inline_task */
        logic [63:0] total;
        logic [63:0] shifted;
        total = '0;
        shifted = a;
        for (int i = 0; i < 64; i++) begin
            if (b[i]) begin
                total ^= shifted;
            end
            shifted = {shifted[62:0], 1'b0} ^ (shifted[63] ? 64'h1B : 64'h0);
        end
        multiply = total;
    endfunction

    function automatic logic [63:0] inverse(input logic [63:0] a);
        logic [63:0] result;
        logic [63:0] power;
        result = 64'h1;
        power = a;
        // a^(2^64 - 2): every exponent bit but bit 0
        for (int i = 0; i < 64; i++) begin
            if (i != 0) begin
                result = multiply(result, power);
            end
            power = multiply(power, power);
        end
        inverse = result;
    endfunction

    logic [63:0] basis_scale [3];

    initial begin
        basis_scale[0] = inverse(ALPHA);
        basis_scale[1] = inverse(64'h1 ^ ALPHA);
        basis_scale[2] = inverse(multiply(ALPHA, ALPHA ^ 64'h1));
    end

    // Degree-2 polynomial through (0, h0), (1, h1), (alpha, h2) at r
    function automatic logic [63:0] interpolate(input logic [63:0] h0, input logic [63:0] h1,
                                                input logic [63:0] h2, input logic [63:0] r);
        logic [63:0] basis0;
        logic [63:0] basis1;
        logic [63:0] basis2;
        basis0 = multiply(multiply(r ^ 64'h1, r ^ ALPHA), basis_scale[0]);
        basis1 = multiply(multiply(r, r ^ ALPHA), basis_scale[1]);
        basis2 = multiply(multiply(r, r ^ 64'h1), basis_scale[2]);
        interpolate = multiply(h0, basis0) ^ multiply(h1, basis1) ^ multiply(h2, basis2);
    endfunction

    function automatic logic [63:0] random_element();
        random_element = {$urandom(), $urandom()};
    endfunction

    // eq(z, b) for the low bits of b, element i against bit i
    function automatic logic [63:0] eq_bits(input logic [63:0] z [], input int first, input int bits, input int b);
        logic [63:0] weight;
        weight = 64'h1;
        for (int i = 0; i < bits; i++) begin
            weight = multiply(weight, z[first + i] ^ 64'(((b >> i) & 1) ^ 1));
        end
        eq_bits = weight;
    endfunction

    // ------------------------------------------------------------------------
    // Layer model
    // ------------------------------------------------------------------------

    int          copy_bits;
    int          gate_bits;
    int          output_bits;
    logic [63:0] claim_copy [];
    logic [63:0] claim_first [];
    logic [63:0] claim_second [];
    logic [63:0] rho;
    logic [63:0] challenge [];
    logic [31:0] wiring [256];
    bit          gate_used [256];
    logic [63:0] gate_weight [256];
    logic [63:0] values [8192];
    logic [63:0] linear_table [256];
    logic [63:0] layer_sum;
    bit          expect_wiring_error;
    int          layers_started = 0;
    int          rounds_expected = 0;
    bit          bad_challenge = 1'b0;
    int          errors = 0;
    int          checks = 0;

    task automatic build_layer(input bit chained, input int mix, input bit bad_index);
        int copies;
        int gates;
        int outputs;
        int kind;
        int order [$];
        logic [63:0] copy_weight [4096];
        logic [63:0] layer_value;
        logic [63:0] va;
        logic [63:0] vb;
        copies = 1 << copy_bits;
        gates = 1 << gate_bits;
        outputs = 1 << output_bits;

        if (chained) begin
            // z_p = r_p, z0 = r_x, z1 = r_y of the layer before
            claim_copy = new[copy_bits];
            claim_first = new[output_bits];
            claim_second = new[output_bits];
            for (int i = 0; i < copy_bits; i++) begin
                claim_copy[i] = challenge[i];
            end
            for (int i = 0; i < output_bits; i++) begin
                claim_first[i] = challenge[copy_bits + i];
                claim_second[i] = challenge[copy_bits + output_bits + i];
            end
        end else begin
            claim_copy = new[copy_bits];
            claim_first = new[output_bits];
            claim_second = new[output_bits];
            for (int i = 0; i < copy_bits; i++) begin
                claim_copy[i] = random_element();
            end
            for (int i = 0; i < output_bits; i++) begin
                claim_first[i] = random_element();
                claim_second[i] = random_element();
            end
        end
        rho = random_element();

        // Workload: a shuffled input list, two inputs a gate, alternately
        // MUL and ADD
        for (int x = 0; x < gates; x++) begin
            order.push_back(x);
        end
        order.shuffle();
        for (int g = 0; g < outputs; g++) begin
            case (mix)
                MIX_LINEAR:   kind = g == 0 ? PASS : $urandom_range(2, 0);
                MIX_PRODUCT:  kind = MUL;
                MIX_NONE:     kind = NONE;
                MIX_WORKLOAD: kind = g % 2 == 0 ? MUL : ADD;
                default:      kind = g == 0 ? MUL : $urandom_range(3, 0);
            endcase
            if (mix == MIX_WORKLOAD) begin
                wiring[g] = {14'd0, 2'(kind), 8'(order[(2 * g + 1) % gates]), 8'(order[(2 * g) % gates])};
            end else begin
                wiring[g] = {14'd0, 2'(kind), 8'($urandom_range(gates - 1, 0)), 8'($urandom_range(gates - 1, 0))};
            end
        end
        // An input index past the inputs leaves its gate out, for the kinds
        // that read it
        expect_wiring_error = 1'b0;
        if (bad_index && gates < 256) begin
            wiring[0][7:0] = 8'(gates);
            wiring[outputs - 1][15:8] = 8'(gates + 1);
            expect_wiring_error = 1'b1;
        end
        for (int i = 0; i < copies * gates; i++) begin
            values[i] = random_element();
        end

        for (int g = 0; g < outputs; g++) begin
            kind = wiring[g][17:16];
            gate_used[g] = kind == PASS ? int'(wiring[g][7:0]) < gates
                         : kind != NONE && int'(wiring[g][7:0]) < gates && int'(wiring[g][15:8]) < gates;
            gate_weight[g] = eq_bits(claim_first, 0, output_bits, g) ^ multiply(rho, eq_bits(claim_second, 0, output_bits, g));
        end

        // Linear part of the wiring, the verifier's F
        for (int x = 0; x < gates; x++) begin
            linear_table[x] = '0;
        end
        for (int g = 0; g < outputs; g++) begin
            kind = wiring[g][17:16];
            if (gate_used[g] && (kind == PASS || kind == ADD)) begin
                linear_table[wiring[g][7:0]] ^= gate_weight[g];
            end
            if (gate_used[g] && kind == ADD) begin
                linear_table[wiring[g][15:8]] ^= gate_weight[g];
            end
        end

        // y straight from the definition
        for (int p = 0; p < copies; p++) begin
            copy_weight[p] = eq_bits(claim_copy, 0, copy_bits, p);
        end
        layer_sum = '0;
        for (int p = 0; p < copies; p++) begin
            layer_value = '0;
            for (int g = 0; g < outputs; g++) begin
                if (gate_used[g]) begin
                    va = values[p * gates + wiring[g][7:0]];
                    vb = values[p * gates + wiring[g][15:8]];
                    case (int'(wiring[g][17:16]))
                        PASS:    layer_value ^= multiply(gate_weight[g], va);
                        ADD:     layer_value ^= multiply(gate_weight[g], va ^ vb);
                        MUL:     layer_value ^= multiply(gate_weight[g], multiply(va, vb));
                        default: ;
                    endcase
                end
            end
            layer_sum ^= multiply(copy_weight[p], layer_value);
        end
    endtask

    // A(x) = V~(r_p, x), the values folded over the copy challenges
    logic [63:0] gathered [256];

    task automatic gather_values();
        logic [63:0] weight;
        for (int x = 0; x < (1 << gate_bits); x++) begin
            gathered[x] = '0;
        end
        for (int p = 0; p < (1 << copy_bits); p++) begin
            weight = eq_bits(challenge, 0, copy_bits, p);
            for (int x = 0; x < (1 << gate_bits); x++) begin
                gathered[x] ^= multiply(weight, values[p * (1 << gate_bits) + x]);
            end
        end
    endtask

    // Extension over the gate bits at the challenges from index first
    function automatic logic [63:0] gate_extension(input logic [63:0] table_in [256], input int first);
        logic [63:0] total;
        total = '0;
        for (int x = 0; x < (1 << gate_bits); x++) begin
            total ^= multiply(eq_bits(challenge, first, gate_bits, x), table_in[x]);
        end
        gate_extension = total;
    endfunction

    // Wm(r_x, r_y) of the MUL gates
    function automatic logic [63:0] product_wiring();
        logic [63:0] total;
        total = '0;
        for (int g = 0; g < (1 << output_bits); g++) begin
            if (gate_used[g] && wiring[g][17:16] == 2'(MUL)) begin
                total ^= multiply(gate_weight[g],
                                  multiply(eq_bits(challenge, copy_bits, gate_bits, wiring[g][7:0]),
                                           eq_bits(challenge, copy_bits + gate_bits, gate_bits, wiring[g][15:8])));
            end
        end
        product_wiring = total;
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            $display("FAIL %s", what);
        end
    endtask

    // ------------------------------------------------------------------------
    // AXI4-Lite
    // ------------------------------------------------------------------------

    // The tile's clocks pass through its clock muxes, so the testbench
    // samples at the edge and drives 1 ps after it.
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        bit address_done;
        bit data_done;
        @(posedge axi_clk);
        #1;
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        while (!(address_done && data_done)) begin
            @(posedge axi_clk);
            address_done |= s_axi_awready;
            data_done |= s_axi_wready;
            #1;
            s_axi_awvalid = !address_done;
            s_axi_wvalid = !data_done;
        end
        do @(posedge axi_clk); while (!s_axi_bvalid);
        #1;
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        @(posedge axi_clk);
        #1;
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        do @(posedge axi_clk); while (!s_axi_arready);
        #1;
        s_axi_arvalid = 1'b0;
        do @(posedge axi_clk); while (!s_axi_rvalid);
        data = s_axi_rdata;
        response = s_axi_rresp;
        #1;
        s_axi_rready = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Load, result and challenge traffic
    // ------------------------------------------------------------------------

    logic [255:0] beats [$];

    task automatic queue_beats(input bit chained);
        logic [255:0] beat;
        logic [63:0]  element [];
        int inner;
        int words;
        int index;
        inner = copy_bits - 4;
        beats.delete();

        if (!chained) begin
            element = new[copy_bits + 2 * output_bits + 1];
            for (int i = 0; i < copy_bits; i++) begin
                element[i] = claim_copy[i];
            end
            for (int i = 0; i < output_bits; i++) begin
                element[copy_bits + i] = claim_first[i];
                element[copy_bits + output_bits + i] = claim_second[i];
            end
            element[copy_bits + 2 * output_bits] = rho;
            for (int b = 0; b < (element.size() + 3) / 4; b++) begin
                beat = '0;
                for (int w = 0; w < 4; w++) begin
                    if (4 * b + w < element.size()) begin
                        beat[64 * w +: 64] = element[4 * b + w];
                    end
                end
                beats.push_back(beat);
            end
        end

        for (int b = 0; b < ((1 << output_bits) + 7) / 8; b++) begin
            beat = '0;
            for (int w = 0; w < 8; w++) begin
                if (8 * b + w < (1 << output_bits)) begin
                    beat[32 * w +: 32] = wiring[8 * b + w];
                end
            end
            beats.push_back(beat);
        end

        words = (1 << (copy_bits + gate_bits)) / 32;
        for (int w = 0; w < words; w++) begin
            for (int m = 0; m < 8; m++) begin
                beat = '0;
                for (int l = 2 * m; l < 2 * m + 2; l++) begin
                    for (int h = 0; h < 2; h++) begin
                        index = 2 * w + h;
                        beat[128 * (l % 2) + 64 * h +: 64] =
                            values[((l << inner) + (index % (1 << inner))) * (1 << gate_bits) + index / (1 << inner)];
                    end
                end
                beats.push_back(beat);
            end
        end
    endtask

    // Load driver with an occasional idle cycle
    bit load_gaps = 1'b0;

    always @(posedge clk) begin
        bit taken;
        taken = load_valid && load_ready;
        if (taken) begin
            void'(beats.pop_front());
        end
        #1;
        if (beats.size() != 0 && ((load_valid && !taken) || !load_gaps || $urandom_range(3, 0) != 0)) begin
            load_valid = 1'b1;
            load_data = beats[0];
        end else begin
            load_valid = 1'b0;
        end
    end

    // Challenges wait in a queue and are offered one at a time: each round's
    // one cycle after its beat is accepted, and rho at a chained start.
    logic [63:0] offers [$];

    always @(posedge clk) begin
        bit taken;
        taken = challenge_valid && challenge_ready;
        #1;
        if (taken) begin
            challenge_valid = 1'b0;
            void'(offers.pop_front());
        end
        if (!challenge_valid && offers.size() != 0) begin
            challenge_data = offers[0];
            challenge_valid = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Verifier
    // ------------------------------------------------------------------------

    logic [63:0] expected_claim;
    logic [63:0] claim_value;
    int          beats_seen;
    bit          layer_done;
    longint      cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    function automatic int expected_phase(input int k);
        if (k < copy_bits - 4) return 0;
        if (k < copy_bits) return 1;
        if (k < copy_bits + gate_bits) return 2;
        return 3;
    endfunction

    always @(posedge clk) begin
        logic [63:0] h0;
        logic [63:0] h1;
        logic [63:0] h2;
        logic [63:0] tag;
        logic [63:0] total;
        int          rounds;
        int          phase;
        int          k;
        if (result_valid && result_ready) begin
            h0 = result_data[63:0];
            h1 = result_data[127:64];
            h2 = result_data[191:128];
            tag = result_data[255:192];
            rounds = copy_bits + 2 * gate_bits;
            phase = tag[10:8];
            check(tag[47:32] == 16'(layers_started), $sformatf("tag layer %0d", tag[47:32]));
            check(tag[11] == expect_wiring_error, $sformatf("tag error bit %0d", tag[11]));
            check(tag[31:12] == '0 && tag[63:48] == '0, "tag reserved bits");
            // Round beats come first, with the claim beat after phase 1
            k = beats_seen <= copy_bits + gate_bits ? beats_seen : beats_seen - 1;
            if (beats_seen == copy_bits + gate_bits) begin
                gather_values();
                claim_value = gate_extension(gathered, copy_bits);
                check(tag[7:0] == 8'(copy_bits + gate_bits) && phase == 4,
                      $sformatf("claim tag reads round %0d phase %0d", tag[7:0], phase));
                check(h0 == claim_value, "claim beat A(r_x)");
                check(h1 == '0 && h2 == '0, "claim beat words 1 and 2");
                // Phase 2 starts from the claim less A(r_x) F~(r_x)
                expected_claim ^= multiply(claim_value, gate_extension(linear_table, copy_bits));
            end else if (k < rounds) begin
                check(tag[7:0] == 8'(k) && phase == expected_phase(k),
                      $sformatf("tag of round %0d reads round %0d phase %0d", k, tag[7:0], phase));
                if (k < copy_bits) begin
                    total = multiply(claim_copy[k] ^ 64'h1, h0) ^ multiply(claim_copy[k], h1);
                end else begin
                    total = h0 ^ h1;
                end
                check(total == expected_claim, $sformatf("round %0d: sum %h, claim %h", k, total, expected_claim));
                challenge[k] = random_element();
                expected_claim = interpolate(h0, h1, h2, challenge[k]);
                // A challenge that differs from the verifier's must fail the
                // next round's check
                offers.push_back(bad_challenge && k == 1 ? challenge[k] ^ 64'h1 : challenge[k]);
            end else begin
                check(tag[7:0] == 8'(rounds) && phase == 5, "final tag");
                check(h1 == claim_value, "final V~(r_p, r_x)");
                check(h0 == gate_extension(gathered, copy_bits + gate_bits), "final V~(r_p, r_y)");
                check(h2 == '0, "final word 2");
                check(expected_claim == multiply(multiply(h0, h1), product_wiring()),
                      "final check h(r) = A(r_y) A(r_x) Wm(r_x, r_y)");
                layer_done = 1'b1;
            end
            beats_seen = beats_seen + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Copy round length, seen on bc
    // ------------------------------------------------------------------------

    // From round 0's first evaluating operation to the first bank read
    // after round 0's binding
    longint round_start = -1;
    longint round_end = -1;
    bit     bind_seen = 1'b0;

    always @(posedge clk) begin
        if (dut.bc_valid && (dut.bc_op == 3'd1 || dut.bc_op == 3'd7 || dut.bc_op == 3'd3)) begin
            if (round_start < 0 && dut.bc_op != 3'd3) begin
                round_start = cycle;
            end else if (bind_seen && round_end < 0) begin
                round_end = cycle;
            end
        end
        if (dut.bc_valid && dut.bc_op == 3'd2 && round_start >= 0) begin
            bind_seen = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Result and challenge latencies
    // ------------------------------------------------------------------------

    // Counted in clk edges: the last bank read comes three edges after a
    // last EVAL is loaded on bc and six after a last PRODUCT, and a
    // challenge is in a lane's r register one edge before the testbench
    // samples it there.
    longint last_read = -1;
    longint challenge_cycle = -1;
    logic [63:0] challenge_sent;
    int     result_latency = 0;
    int     product_latency = 0;
    int     challenge_latency = 0;
    bit     product_last = 1'b0;

    always @(posedge clk) begin
        if (dut.bc_valid && dut.bc_last && (dut.bc_op == 3'd1 || dut.bc_op == 3'd7)) begin
            last_read = dut.bc_op == 3'd7 ? cycle + 6 : cycle + 3;
            product_last = dut.bc_op == 3'd7;
        end
        if (result_valid && last_read >= 0) begin
            if (int'(cycle - last_read) > result_latency) begin
                result_latency = int'(cycle - last_read);
            end
            if (product_last && int'(cycle - last_read) > product_latency) begin
                product_latency = int'(cycle - last_read);
            end
            last_read = -1;
        end
        if (challenge_valid && challenge_ready && beats_seen <= copy_bits - 4) begin
            challenge_cycle = cycle;
            challenge_sent = challenge_data;
        end else if (challenge_cycle >= 0 && dut.u_part3.lanes[3].u_lane.r == challenge_sent
                     && dut.u_part0.lanes[0].u_lane.r == challenge_sent) begin
            if (int'(cycle - challenge_cycle - 1) > challenge_latency) begin
                challenge_latency = int'(cycle - challenge_cycle - 1);
            end
            challenge_cycle = -1;
        end
    end

    // ------------------------------------------------------------------------
    // Layers
    // ------------------------------------------------------------------------

    int workload_round_length = 0;

    task automatic run_layer(input int c, input int s, input int t, input bit chained, input int mix,
                             input bit bad_index);
        logic [31:0] data;
        logic [1:0]  response;
        copy_bits = c;
        gate_bits = s;
        output_bits = t;
        build_layer(chained, mix, bad_index);
        queue_beats(chained);
        challenge = new[c + 2 * s];
        expected_claim = layer_sum;
        beats_seen = 0;
        layer_done = 1'b0;
        round_start = -1;
        round_end = -1;
        bind_seen = 1'b0;
        layers_started++;
        rounds_expected += c + 2 * s + (chained ? 1 : 0);

        axi_write(ADDRESS_SHAPE, {12'd0, 4'(t), 4'd0, 4'(s), 4'd0, 4'(c)});
        if (chained) begin
            offers.push_back(rho);
        end
        axi_write(ADDRESS_CTRL, {29'd0, chained, 2'b11});

        fork
            begin
                wait (layer_done);
            end
            begin
                repeat (1000000) @(posedge clk);
                check(1'b0, "layer time-out");
            end
        join_any
        disable fork;

        axi_read(ADDRESS_STATUS, data, response);
        check(data == 32'h4, $sformatf("STATUS after the layer %h (round and phase read 0)", data));
        axi_read(ADDRESS_ERROR, data, response);
        check(data == {28'd0, expect_wiring_error, 3'd0}, $sformatf("ERROR after the layer %h", data));
        if (expect_wiring_error) begin
            axi_write(ADDRESS_ERROR, 32'h1F);
        end
        // ROUND_CYCLES follows every layer with full banks, and the limit
        // holds for the workload's mix
        if (c + s == 13) begin
            axi_read(ADDRESS_ROUND_CYCLES, data, response);
            check(round_start >= 0 && round_end > round_start && data == 32'(round_end - round_start),
                  $sformatf("ROUND_CYCLES %0d against bc %0d", data, round_end - round_start));
            if (mix == MIX_WORKLOAD) begin
                workload_round_length = int'(data);
                check(data > 0 && data <= ROUND_LIMIT, $sformatf("copy round %0d cycles", data));
            end
        end
        $display("layer c=%0d s=%0d t=%0d chained=%0d mix=%0d: %0d beats, y %h, %0d cycles from round 0",
                 c, s, t, chained, mix, beats_seen, layer_sum, round_end - round_start);
    endtask

    // Sequencer trace for bring-up
    bit trace = 1'b0;

    always @(posedge clk) begin
        if (trace && dut.u_round_sequencer.state != $past(dut.u_round_sequencer.state)) begin
            $display("%0d state %s sub %0d round %0d", cycle, dut.u_round_sequencer.state.name(),
                     dut.u_round_sequencer.sub, dut.u_round_sequencer.round_index);
        end
    end

    initial begin
        logic [31:0] data;
        logic [1:0]  response;
        int          layer_limit;
        int          seed;

        trace = $test$plusargs("trace");
        bad_challenge = $test$plusargs("bad_challenge");
        if (!$value$plusargs("layers=%d", layer_limit)) begin
            layer_limit = 9;
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        repeat (4) @(posedge test_clk);
        test_rst_n = 1'b1;
        repeat (12) @(posedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (8) @(posedge clk);

        axi_read(ADDRESS_ID, data, response);
        check(data == 32'h474B5202, $sformatf("ID %h", data));
        axi_read(12'h040, data, response);
        check(response == 2'b10 && data == 32'd0, "unmapped read answers SLVERR");

        // Illegal shape, then a chained start with no layer behind it
        axi_write(ADDRESS_SHAPE, {12'd0, 4'd1, 4'd0, 4'd1, 4'd0, 4'd3});
        axi_write(ADDRESS_CTRL, 32'h3);
        axi_read(ADDRESS_ERROR, data, response);
        check(data == 32'h1, $sformatf("ERROR.SHAPE %h", data));
        axi_write(ADDRESS_SHAPE, {12'd0, 4'd1, 4'd0, 4'd1, 4'd0, 4'd4});
        axi_write(ADDRESS_CTRL, 32'h7);
        axi_read(ADDRESS_ERROR, data, response);
        check(data == 32'h5, $sformatf("ERROR.CHAIN %h", data));
        axi_write(ADDRESS_ERROR, 32'h1F);
        axi_read(ADDRESS_ERROR, data, response);
        check(data == 32'h0, $sformatf("ERROR cleared %h", data));
        axi_read(ADDRESS_STATUS, data, response);
        check(data == 32'h4, $sformatf("STATUS idle %h", data));

        run_layer(4, 1, 1, 1'b0, MIX_LINEAR, 1'b0);
        // A lost reduced sum must trip the result budget assertion
        if ($test$plusargs("lose_result")) begin
            force dut.u_cross_reduce.sum_valid = 1'b0;
        end
        if (layer_limit > 1) run_layer(6, 3, 2, 1'b0, MIX_ALL, 1'b0);
        if (layer_limit > 2) begin
            load_gaps = 1'b1;
            run_layer(6, 2, 3, 1'b1, MIX_PRODUCT, 1'b0);
            load_gaps = 1'b0;
        end
        if (layer_limit > 3) run_layer(6, 7, 6, 1'b0, MIX_WORKLOAD, 1'b0);
        if (layer_limit > 4) run_layer(5, 8, 8, 1'b0, MIX_ALL, 1'b0);
        if (layer_limit > 5) run_layer(12, 1, 2, 1'b0, MIX_ALL, 1'b0);
        if (layer_limit > 6) run_layer(5, 2, 3, 1'b0, MIX_NONE, 1'b0);
        if (layer_limit > 7) run_layer(5, 3, 4, 1'b0, MIX_ALL, 1'b1);
        if (layer_limit > 8) run_layer(5, 4, 3, 1'b1, MIX_LINEAR, 1'b0);

        if (layer_limit > 3) begin
            $display("FIGURE copy_round_cycles %0d", workload_round_length);
        end

        $display("last bank read to result_valid: %0d cycles at most (%0d with a PRODUCT last)",
                 result_latency, product_latency);
        $display("challenge transfer to lane r: %0d cycles at most", challenge_latency);
        check(result_latency > 0 && result_latency <= 14, "result within 14 cycles of the last bank read");
        if (layer_limit > 1) begin
            check(product_latency > 0, "a round with a PRODUCT last was seen");
        end
        check(challenge_latency > 0 && challenge_latency <= 5, "challenge in every lane within 5 cycles");

        axi_read(ADDRESS_LAYERS, data, response);
        check(data == 32'(layers_started), $sformatf("LAYERS %0d", data));
        axi_read(ADDRESS_ROUNDS, data, response);
        check(data == 32'(rounds_expected), $sformatf("ROUNDS %0d, %0d expected", data, rounds_expected));

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
