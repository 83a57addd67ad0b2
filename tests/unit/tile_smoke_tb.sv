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
    logic [38:0]  scan_in = '0;
    logic [38:0]  scan_out;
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

    // Degree-2 polynomial through (0, g0), (1, g1), (alpha, g2) at r
    function automatic logic [63:0] interpolate(input logic [63:0] g0, input logic [63:0] g1,
                                                input logic [63:0] g2, input logic [63:0] r);
        logic [63:0] basis0;
        logic [63:0] basis1;
        logic [63:0] basis2;
        basis0 = multiply(multiply(r ^ 64'h1, r ^ ALPHA), inverse(ALPHA));
        basis1 = multiply(multiply(r, r ^ ALPHA), inverse(64'h1 ^ ALPHA));
        basis2 = multiply(multiply(r, r ^ 64'h1), inverse(multiply(ALPHA, ALPHA ^ 64'h1)));
        interpolate = multiply(g0, basis0) ^ multiply(g1, basis1) ^ multiply(g2, basis2);
    endfunction

    function automatic logic [63:0] random_element();
        random_element = {$urandom(), $urandom()};
    endfunction

    // ------------------------------------------------------------------------
    // Layer model
    // ------------------------------------------------------------------------

    int          copy_bits;
    int          gate_bits;
    int          output_bits;
    logic [63:0] claim [20];
    logic [63:0] challenge [21];
    logic [31:0] wiring [256];
    logic [63:0] values [8192];
    logic [63:0] predicate [256];
    logic [63:0] layer_sum;
    int          layers_started = 0;
    int          errors = 0;
    int          checks = 0;

    task automatic build_layer(input bit chained);
        int copies;
        int gates;
        int kind;
        logic [63:0] weight;
        copies = 1 << copy_bits;
        gates = 1 << gate_bits;

        if (chained) begin
            for (int i = 0; i < copy_bits; i++) begin
                claim[i] = challenge[i];
            end
            for (int i = 0; i < output_bits; i++) begin
                claim[copy_bits + i] = challenge[copy_bits + i];
            end
        end else begin
            for (int i = 0; i < copy_bits + output_bits; i++) begin
                claim[i] = random_element();
            end
        end

        for (int g = 0; g < (1 << output_bits); g++) begin
            // Gate 0 passes a value, so no layer sums to zero by its wiring
            kind = g == 0 ? 1 : $urandom_range(2, 0);
            wiring[g] = {14'd0, 2'(kind), 8'($urandom_range(gates - 1, 0)), 8'($urandom_range(gates - 1, 0))};
        end
        for (int i = 0; i < copies * gates; i++) begin
            values[i] = random_element();
        end

        for (int x = 0; x < gates; x++) begin
            predicate[x] = '0;
        end
        for (int g = 0; g < (1 << output_bits); g++) begin
            weight = 64'h1;
            for (int i = 0; i < output_bits; i++) begin
                weight = multiply(weight, claim[copy_bits + i] ^ 64'(((g >> i) & 1) ^ 1));
            end
            kind = wiring[g][17:16];
            if (kind == 1 || kind == 2) begin
                predicate[wiring[g][7:0]] ^= weight;
            end
            if (kind == 2) begin
                predicate[wiring[g][15:8]] ^= weight;
            end
        end

        // S straight from the definition
        layer_sum = '0;
        for (int p = 0; p < copies; p++) begin
            weight = 64'h1;
            for (int i = 0; i < copy_bits; i++) begin
                weight = multiply(weight, claim[i] ^ 64'(((p >> i) & 1) ^ 1));
            end
            for (int x = 0; x < gates; x++) begin
                layer_sum ^= multiply(multiply(weight, predicate[x]), values[p * gates + x]);
            end
        end
    endtask

    // Multilinear extension at the challenges, variable 0 first
    function automatic logic [63:0] extension(input logic [63:0] table_in [8192], input int variables,
                                              input int first);
        logic [63:0] folded [8192];
        int size;
        folded = table_in;
        size = 1 << variables;
        for (int v = 0; v < variables; v++) begin
            size = size / 2;
            for (int j = 0; j < size; j++) begin
                folded[j] = folded[2 * j] ^ multiply(challenge[first + v], folded[2 * j] ^ folded[2 * j + 1]);
            end
        end
        extension = folded[0];
    endfunction

    function automatic logic [63:0] value_extension();
        logic [63:0] flat [8192];
        int copies;
        int gates;
        copies = 1 << copy_bits;
        gates = 1 << gate_bits;
        for (int p = 0; p < copies; p++) begin
            for (int x = 0; x < gates; x++) begin
                flat[x * copies + p] = values[p * gates + x];
            end
        end
        value_extension = extension(flat, copy_bits + gate_bits, 0);
    endfunction

    function automatic logic [63:0] predicate_extension();
        logic [63:0] flat [8192];
        for (int x = 0; x < (1 << gate_bits); x++) begin
            flat[x] = predicate[x];
        end
        predicate_extension = extension(flat, gate_bits, copy_bits);
    endfunction

    function automatic logic [63:0] claim_weight();
        logic [63:0] weight;
        weight = 64'h1;
        for (int i = 0; i < copy_bits; i++) begin
            weight = multiply(weight, claim[i] ^ challenge[i] ^ 64'h1);
        end
        claim_weight = weight;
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
        int inner;
        int words;
        int index;
        inner = copy_bits - 4;
        beats.delete();

        if (!chained) begin
            for (int b = 0; b < (copy_bits + output_bits + 3) / 4; b++) begin
                beat = '0;
                for (int w = 0; w < 4; w++) begin
                    if (4 * b + w < copy_bits + output_bits) begin
                        beat[64 * w +: 64] = claim[4 * b + w];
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

    // Round beats, challenges one cycle after each accepted beat
    logic [63:0] expected_claim;
    int          beats_seen;
    bit          layer_done;
    longint      result_cycle;
    longint      cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    always @(posedge clk) begin
        logic [63:0] g0;
        logic [63:0] g1;
        logic [63:0] g2;
        logic [63:0] tag;
        int          rounds;
        int          phase;
        int          expected_phase;
        bit          taken;
        bit          offer;
        logic [63:0] offered;
        taken = challenge_valid && challenge_ready;
        offer = 1'b0;
        if (result_valid && result_ready) begin
            g0 = result_data[63:0];
            g1 = result_data[127:64];
            g2 = result_data[191:128];
            tag = result_data[255:192];
            rounds = copy_bits + gate_bits;
            phase = tag[9:8];
            check(tag[47:32] == 16'(layers_started), $sformatf("tag layer %0d", tag[47:32]));
            check(tag[10] == 1'b0, "tag error bit");
            if (beats_seen < rounds) begin
                expected_phase = beats_seen < copy_bits - 4 ? 0 : (beats_seen < copy_bits ? 1 : 2);
                check(tag[7:0] == 8'(beats_seen) && phase == expected_phase,
                      $sformatf("tag of round %0d reads round %0d phase %0d", beats_seen, tag[7:0], phase));
                check((g0 ^ g1) == expected_claim,
                      $sformatf("round %0d: g(0) + g(1) = %h, claim %h", beats_seen, g0 ^ g1, expected_claim));
                challenge[beats_seen] = random_element();
                expected_claim = interpolate(g0, g1, g2, challenge[beats_seen]);
                offer = 1'b1;
                offered = challenge[beats_seen];
            end else begin
                check(tag[7:0] == 8'(rounds) && phase == 3, "final tag");
                check(expected_claim == multiply(multiply(g2, g1), g0), "final check g(r) = eq * F * V");
                check(g0 == value_extension(), "final V~(r_p, r_x)");
                check(g1 == predicate_extension(), "final F~(r_x)");
                check(g2 == claim_weight(), "final eq(z_p, r_p)");
                layer_done = 1'b1;
            end
            beats_seen = beats_seen + 1;
        end
        #1;
        if (taken) begin
            challenge_valid = 1'b0;
        end
        if (offer) begin
            challenge_data = offered;
            challenge_valid = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Copy round length, seen at the lanes' bank reads
    // ------------------------------------------------------------------------

    longint first_read [$];

    always @(posedge clk) begin
        if (dut.bc_valid && dut.bc_op == 3'd1 && dut.bc_addr == 8'd0) begin
            first_read.push_back(cycle);
        end
    end

    // ------------------------------------------------------------------------
    // Result and challenge latencies
    // ------------------------------------------------------------------------

    // Counted in clk edges: the last bank read comes three edges after the
    // last EVAL is loaded on bc, and a challenge is in a lane's r register
    // one edge before the testbench samples it there.
    longint last_evaluation = -1;
    longint challenge_cycle = -1;
    logic [63:0] challenge_sent;
    int     result_latency = 0;
    int     challenge_latency = 0;

    always @(posedge clk) begin
        if (dut.bc_valid && dut.bc_op == 3'd1 && dut.bc_last) begin
            last_evaluation = cycle;
        end
        if (result_valid && last_evaluation >= 0) begin
            if (int'(cycle - last_evaluation - 3) > result_latency) begin
                result_latency = int'(cycle - last_evaluation - 3);
            end
            last_evaluation = -1;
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

    task automatic run_layer(input int c, input int s, input int t, input bit chained);
        logic [31:0] data;
        logic [1:0]  response;
        copy_bits = c;
        gate_bits = s;
        output_bits = t;
        build_layer(chained);
        queue_beats(chained);
        expected_claim = layer_sum;
        beats_seen = 0;
        layer_done = 1'b0;
        first_read.delete();
        layers_started++;

        axi_write(ADDRESS_SHAPE, {12'd0, 4'(t), 4'd0, 4'(s), 4'd0, 4'(c)});
        axi_write(ADDRESS_CTRL, {29'd0, chained, 2'b11});

        fork
            begin
                wait (layer_done);
            end
            begin
                repeat (400000) @(posedge clk);
                check(1'b0, "layer time-out");
            end
        join_any
        disable fork;

        axi_read(ADDRESS_STATUS, data, response);
        check(data[0] == 1'b0 && data[2] == 1'b1, $sformatf("STATUS after the layer %h", data));
        axi_read(ADDRESS_ERROR, data, response);
        check(data == 32'd0, $sformatf("ERROR after the layer %h", data));
        $display("layer c=%0d s=%0d t=%0d chained=%0d: %0d beats, S %h", c, s, t, chained, beats_seen, layer_sum);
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
        int          round_length;
        int          layer_limit;

        trace = $test$plusargs("trace");
        if (!$value$plusargs("layers=%d", layer_limit)) begin
            layer_limit = 5;
        end

        repeat (4) @(posedge test_clk);
        test_rst_n = 1'b1;
        repeat (12) @(posedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (8) @(posedge clk);

        if (trace) $display("%0t reset released", $time);
        axi_read(ADDRESS_ID, data, response);
        if (trace) $display("%0t ID %h", $time, data);
        check(data == 32'h474B5201, "ID");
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
        axi_write(ADDRESS_ERROR, 32'h5);
        axi_read(ADDRESS_ERROR, data, response);
        check(data == 32'h0, $sformatf("ERROR cleared %h", data));
        axi_read(ADDRESS_STATUS, data, response);
        check(data[0] == 1'b0, "no layer started");

        run_layer(4, 1, 1, 1'b0);
        if (layer_limit < 5) begin
            $display("%0d checks, %0d errors, partial run", checks, errors);
            $finish;
        end
        // A lost reduced sum must trip the result budget assertion
        if ($test$plusargs("lose_result")) begin
            force dut.u_cross_reduce.sum_valid = 1'b0;
        end
        run_layer(6, 3, 2, 1'b0);
        load_gaps = 1'b1;
        run_layer(6, 2, 3, 1'b1);
        load_gaps = 1'b0;
        run_layer(5, 8, 8, 1'b0);
        run_layer(12, 1, 2, 1'b0);

        round_length = first_read.size() >= 2 ? int'(first_read[1] - first_read[0]) : 0;
        axi_read(ADDRESS_ROUND_CYCLES, data, response);
        check(data == 32'(round_length), $sformatf("ROUND_CYCLES %0d against bc %0d", data, round_length));
        check(round_length > 0 && round_length <= ROUND_LIMIT, $sformatf("copy round %0d cycles", round_length));
        $display("FIGURE copy_round_cycles %0d", data);

        $display("last bank read to result_valid: %0d cycles at most", result_latency);
        $display("challenge transfer to lane r: %0d cycles at most", challenge_latency);
        check(result_latency > 0 && result_latency <= 14, "result within 14 cycles of the last bank read");
        check(challenge_latency > 0 && challenge_latency <= 5, "challenge in every lane within 5 cycles");

        axi_read(ADDRESS_LAYERS, data, response);
        check(data == 32'd5, $sformatf("LAYERS %0d", data));
        axi_read(ADDRESS_ROUNDS, data, response);
        check(data == 32'(5 + 9 + 8 + 13 + 13), $sformatf("ROUNDS %0d", data));

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
