// ============================================================================
// round_sequencer.sv : layer and round control, lane broadcast
// ============================================================================

module round_sequencer
    import tile_package::*;
(
    input  logic         clk,
    input  logic         reset_n,

    input  logic         start_request,
    input  logic         enable_set_request,
    input  logic         enable_clear_request,
    input  logic         error_clear_request,
    input  logic [4:0]   error_clear_mask,
    input  logic [3:0]   shape_copy_bits,
    input  logic [3:0]   shape_gate_bits,
    input  logic [3:0]   shape_output_bits,
    input  logic         chain_request,
    output logic         enabled,
    output logic         busy,
    output logic [7:0]   round_index,
    output logic [1:0]   round_phase,
    output logic [4:0]   error,
    output logic [31:0]  layers,
    output logic [31:0]  rounds,
    output logic [15:0]  round_cycles,

    output logic         load_start,
    output logic [11:0]  load_beats,
    input  logic         beat_valid,
    input  logic [255:0] beat_data,
    output logic         beat_take,

    output logic [63:0]  result_tag,
    input  logic         result_accepted,
    input  logic         challenge_valid,
    input  logic [63:0]  challenge_value,
    output logic         challenge_take,

    output logic [3:0]   copy_bits,
    output logic [3:0]   gate_bits,
    output logic [3:0]   output_bits,
    output logic         claim_load,
    output logic [4:0]   claim_slot,
    output logic [63:0]  claim_value,
    output logic         wiring_load,
    output logic [7:0]   wiring_load_address,
    output logic [31:0]  wiring_load_entry,
    output logic         job_start,
    output logic [3:0]   job_code,
    input  logic         job_busy,
    input  logic         wiring_error,
    input  logic         kind_error,
    output logic         weight_start,
    output logic [1:0]   weight_mode,
    input  logic         weight_valid,
    input  logic [63:0]  weight,
    output logic         weight_take,
    output logic [1:0]   sink_mode,
    input  logic         sink_done,

    output logic [3:0]   ld_valid,
    output logic         ld_sel,
    output logic [7:0]   ld_addr,
    output logic [255:0] ld_data,
    output logic         bc_valid,
    output logic [2:0]   bc_op,
    output logic         bc_last,
    output logic [7:0]   bc_addr,
    output logic         bc_bank,
    output logic         bc_half,
    output logic [15:0]  bc_mask,
    output logic [63:0]  bc_data,
    output logic         ch_valid,
    output logic [63:0]  ch_data
);

    typedef enum logic [3:0] {
        STATE_IDLE,
        STATE_CLAIM,
        STATE_WIRING,
        STATE_BUILD,
        STATE_COPY_EVAL,
        STATE_RESULT,
        STATE_CHALLENGE,
        STATE_COPY_BIND,
        STATE_GATHER,
        STATE_LANE_EVAL,
        STATE_LANE_BIND,
        STATE_GATE_PREP,
        STATE_GATE_EVAL,
        STATE_GATE_BIND,
        STATE_FINAL
    } state_t;

    state_t      state;
    logic [3:0]  sub;

    // ------------------------------------------------------------------------
    // Register file requests
    // ------------------------------------------------------------------------

    // The requests are one clk_axi cycle long, so two clk cycles. A rising
    // edge makes the single event, and a register file reset makes none.
    logic [3:0]  request_seen;
    logic        start_event;
    logic        enable_set_event;
    logic        enable_clear_event;
    logic        error_clear_event;
    logic        enabled_effective;
    logic        shape_legal;
    logic        chain_legal;
    logic        start_accept;
    logic        start_shape_error;
    logic        start_busy_error;
    logic        start_chain_error;

    logic        previous_valid;
    logic [3:0]  previous_copy_bits;
    logic [3:0]  previous_gate_bits;
    logic        layer_error;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            request_seen <= '0;
        end else begin
            request_seen <= {start_request, enable_set_request, enable_clear_request, error_clear_request};
        end
    end

    assign start_event = start_request && !request_seen[3];
    assign enable_set_event = enable_set_request && !request_seen[2];
    assign enable_clear_event = enable_clear_request && !request_seen[1];
    assign error_clear_event = error_clear_request && !request_seen[0];

    assign enabled_effective = (enabled || enable_set_event) && !enable_clear_event;
    assign shape_legal = shape_copy_bits >= 4'd4
                      && shape_gate_bits >= 4'd1 && shape_gate_bits <= 4'd8
                      && shape_output_bits >= 4'd1 && shape_output_bits <= 4'd8
                      && {1'b0, shape_copy_bits} + {1'b0, shape_gate_bits} <= 5'd13;
    assign chain_legal = !chain_request
                      || (previous_valid && shape_copy_bits == previous_copy_bits && shape_output_bits == previous_gate_bits);

    assign start_busy_error = start_event && busy;
    assign start_shape_error = start_event && !busy && enabled_effective && !shape_legal;
    assign start_chain_error = start_event && !busy && enabled_effective && shape_legal && !chain_legal;
    assign start_accept = start_event && !busy && enabled_effective && shape_legal && chain_legal;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            enabled <= 1'b0;
            error <= '0;
        end else begin
            enabled <= enabled_effective;
            error <= (error & ~(error_clear_event ? error_clear_mask : 5'd0))
                   | {kind_error, wiring_error, start_chain_error, start_busy_error, start_shape_error};
        end
    end

    // ------------------------------------------------------------------------
    // Layer shape
    // ------------------------------------------------------------------------

    logic [4:0]  point_length;
    logic [8:0]  output_count;
    logic [8:0]  gate_count;
    logic [3:0]  inner_bits;
    logic [4:0]  round_count;
    logic [8:0]  copy_words;
    logic [11:0] value_beats;
    logic [3:0]  request_claim_beats;
    logic [5:0]  request_wiring_beats;
    logic [11:0] request_value_beats;

    assign point_length = {1'b0, copy_bits} + {1'b0, output_bits};
    assign output_count = 9'd1 << output_bits;
    assign gate_count = 9'd1 << gate_bits;
    assign inner_bits = copy_bits - 4'd4;
    assign round_count = {1'b0, copy_bits} + {1'b0, gate_bits};
    assign copy_words = gate_count << (inner_bits - 4'd1 - round_index[3:0]);
    assign value_beats = 12'd1 << (round_count - 5'd2);

    assign request_claim_beats = chain_request ? 4'd0 : 4'(({1'b0, shape_copy_bits} + {1'b0, shape_output_bits} + 5'd3) >> 2);
    assign request_wiring_beats = shape_output_bits >= 4'd3 ? 6'(6'd1 << (shape_output_bits - 4'd3)) : 6'd1;
    assign request_value_beats = 12'd1 << ({1'b0, shape_copy_bits} + {1'b0, shape_gate_bits} - 5'd2);

    always_ff @(posedge clk) begin
        load_start <= 1'b0;
        if (start_accept) begin
            copy_bits <= shape_copy_bits;
            gate_bits <= shape_gate_bits;
            output_bits <= shape_output_bits;
            load_start <= 1'b1;
            load_beats <= {8'd0, request_claim_beats} + {6'd0, request_wiring_beats} + request_value_beats;
        end
    end

    always_comb begin
        if (state == STATE_FINAL) begin
            round_phase = PHASE_FINAL;
        end else if (round_index < {4'd0, inner_bits}) begin
            round_phase = PHASE_COPY;
        end else if (round_index < {4'd0, copy_bits}) begin
            round_phase = PHASE_LANE;
        end else begin
            round_phase = PHASE_GATE;
        end
    end

    logic [15:0] layer_number;

    assign layer_number = layers[15:0] + 16'd1;
    assign result_tag = {16'd0, layer_number, 21'd0, layer_error, round_phase, round_index};

    // ------------------------------------------------------------------------
    // Lane passes
    // ------------------------------------------------------------------------

    localparam logic [2:0] OP_SETTLE = 3'd5;

    logic        pass_begin;
    logic [2:0]  pass_begin_op;
    logic [8:0]  pass_begin_total;
    logic        pass_active;
    logic [2:0]  pass_op;
    logic [8:0]  pass_index;
    logic [8:0]  pass_total;
    logic        pass_bank;
    logic [1:0]  eval_spacing;
    logic [2:0]  last_op;
    logic [2:0]  op_idle;
    logic [2:0]  load_idle;
    logic        pass_issue;
    logic        pass_needs_weight;
    logic        pass_one_lane;
    logic        value_take;

    assign pass_needs_weight = pass_op == OP_EVAL || pass_op == OP_DOT || pass_op == OP_COEF;
    assign pass_one_lane = pass_op == OP_FLUSH || pass_op == OP_COEF;
    // Lane operations of different kinds, and operations and bank loads,
    // stay six cycles apart on bc and ld. That also puts the next round's
    // first bank read after the last BIND write.
    assign pass_issue = pass_active
                     && (!pass_needs_weight || weight_valid)
                     && (pass_op == last_op || op_idle >= OP_SETTLE)
                     && load_idle >= OP_SETTLE
                     && (pass_op != OP_EVAL || eval_spacing == 2'd0);
    assign weight_take = pass_issue && pass_needs_weight;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pass_active <= 1'b0;
            eval_spacing <= '0;
            last_op <= OP_NOP;
            op_idle <= OP_SETTLE;
            load_idle <= OP_SETTLE;
            bc_valid <= 1'b0;
        end else begin
            if (pass_begin) begin
                pass_active <= 1'b1;
                pass_op <= pass_begin_op;
                pass_total <= pass_begin_total;
                pass_index <= '0;
                pass_bank <= pass_begin_op == OP_EVAL || pass_begin_op == OP_BIND ? round_index[0] : inner_bits[0];
            end else if (pass_issue) begin
                pass_index <= pass_index + 9'd1;
                if (pass_index == pass_total - 9'd1) begin
                    pass_active <= 1'b0;
                end
            end

            if (pass_issue && pass_op == OP_EVAL) begin
                eval_spacing <= 2'd2;
            end else if (eval_spacing != 2'd0) begin
                eval_spacing <= eval_spacing - 2'd1;
            end

            if (pass_issue) begin
                last_op <= pass_op;
                op_idle <= '0;
            end else if (op_idle != OP_SETTLE) begin
                op_idle <= op_idle + 3'd1;
            end

            if (value_take) begin
                load_idle <= '0;
            end else if (load_idle != OP_SETTLE) begin
                load_idle <= load_idle + 3'd1;
            end

            bc_valid <= pass_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (pass_issue) begin
            bc_op <= pass_op;
            bc_last <= pass_op == OP_EVAL && pass_index == pass_total - 9'd1;
            bc_addr <= pass_op == OP_DOT || pass_op == OP_SCALE ? pass_index[8:1] : pass_index[7:0];
            bc_half <= pass_index[0];
            bc_bank <= pass_bank;
            bc_mask <= pass_one_lane ? 16'd1 << pass_index[3:0] : 16'hFFFF;
            bc_data <= weight;
        end
    end

    // ------------------------------------------------------------------------
    // Round length of layers with full banks
    // ------------------------------------------------------------------------

    logic        full_banks;
    logic        counting;
    logic [15:0] cycle_count;
    logic        first_read;

    assign full_banks = round_count == 5'd13;
    assign first_read = pass_issue && pass_index == 9'd0 && (pass_op == OP_EVAL || pass_op == OP_DOT);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            counting <= 1'b0;
            round_cycles <= '0;
        end else if (first_read && pass_op == OP_EVAL && round_index == 8'd0 && full_banks) begin
            counting <= 1'b1;
            cycle_count <= '0;
        end else if (counting) begin
            if (first_read) begin
                counting <= 1'b0;
                round_cycles <= cycle_count + 16'd1;
            end else begin
                cycle_count <= cycle_count + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Value load into the lanes
    // ------------------------------------------------------------------------

    logic        value_active;
    logic [10:0] value_index;
    logic        value_open;
    logic        layer_beat_take;

    assign value_take = value_active && beat_valid;
    assign beat_take = value_take || layer_beat_take;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            value_active <= 1'b0;
            ld_valid <= '0;
        end else begin
            if (value_open) begin
                value_active <= 1'b1;
                value_index <= '0;
            end else if (value_take) begin
                value_index <= value_index + 11'd1;
                if ({1'b0, value_index} == value_beats - 12'd1) begin
                    value_active <= 1'b0;
                end
            end
            ld_valid <= value_take ? 4'd1 << value_index[2:1] : 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (value_take) begin
            ld_sel <= value_index[0];
            ld_addr <= value_index[10:3];
            ld_data <= beat_data;
        end
    end

    // ------------------------------------------------------------------------
    // Layer sequence
    // ------------------------------------------------------------------------

    logic [7:0]  load_index;
    logic        load_last;
    logic        challenge_ready_to_take;

    assign challenge_ready_to_take = state == STATE_CHALLENGE && challenge_valid && !job_busy;
    assign challenge_take = challenge_ready_to_take;

    always_comb begin
        claim_load = 1'b0;
        claim_slot = load_index[4:0] < {1'b0, copy_bits} ? load_index[4:0] : GATE_SLOT_BASE + load_index[4:0] - {1'b0, copy_bits};
        claim_value = beat_data[64 * load_index[1:0] +: 64];
        wiring_load = 1'b0;
        wiring_load_address = load_index;
        wiring_load_entry = beat_data[32 * load_index[2:0] +: 32];
        layer_beat_take = 1'b0;
        load_last = 1'b0;
        if (state == STATE_CLAIM && beat_valid) begin
            claim_load = 1'b1;
            load_last = load_index[4:0] == point_length - 5'd1;
            layer_beat_take = load_index[1:0] == 2'd3 || load_last;
        end
        if (state == STATE_WIRING && beat_valid) begin
            wiring_load = 1'b1;
            load_last = {1'b0, load_index} == output_count - 9'd1;
            layer_beat_take = load_index[2:0] == 3'd7 || load_last;
        end
    end

    // Steps that start a job, a weight stream or a pass
    always_comb begin
        job_start = 1'b0;
        job_code = JOB_LAYER;
        weight_start = 1'b0;
        weight_mode = WEIGHT_EVAL;
        pass_begin = 1'b0;
        pass_begin_op = OP_EVAL;
        pass_begin_total = copy_words;
        value_open = 1'b0;
        case (state)
            STATE_IDLE: begin
                job_start = start_accept;
            end
            STATE_WIRING: begin
                value_open = beat_valid && load_last;
            end
            STATE_BUILD: begin
                case (sub)
                    4'd0: begin
                        job_start = 1'b1;
                        job_code = JOB_EQ_GATE;
                    end
                    4'd2: begin
                        job_start = 1'b1;
                        job_code = JOB_FTABLE;
                    end
                    4'd4: begin
                        job_start = inner_bits != 4'd0;
                        job_code = JOB_SUFFIX;
                    end
                    4'd6: begin
                        job_start = 1'b1;
                        job_code = JOB_LANE_TABLE;
                    end
                    4'd8: begin
                        weight_start = 1'b1;
                        weight_mode = WEIGHT_LANE;
                        pass_begin = 1'b1;
                        pass_begin_op = OP_COEF;
                        pass_begin_total = 9'd16;
                    end
                    4'd10: begin
                        weight_start = 1'b1;
                        weight_mode = inner_bits != 4'd0 ? WEIGHT_EVAL : WEIGHT_DOT;
                        job_start = inner_bits != 4'd0;
                        job_code = JOB_COEFFS;
                    end
                    default: begin
                    end
                endcase
            end
            STATE_COPY_EVAL: begin
                pass_begin = sub == 4'd0;
                pass_begin_op = OP_EVAL;
            end
            STATE_CHALLENGE: begin
                job_start = challenge_ready_to_take;
                job_code = JOB_CHALLENGE;
                pass_begin = challenge_ready_to_take && round_phase == PHASE_COPY;
                pass_begin_op = OP_BIND;
            end
            STATE_COPY_BIND: begin
                if (sub == 4'd1) begin
                    weight_start = 1'b1;
                    weight_mode = round_index < {4'd0, inner_bits} ? WEIGHT_EVAL : WEIGHT_DOT;
                    job_start = round_index < {4'd0, inner_bits};
                    job_code = JOB_COEFFS;
                end
            end
            STATE_GATHER: begin
                case (sub)
                    4'd0: begin
                        pass_begin = 1'b1;
                        pass_begin_op = OP_DOT;
                        pass_begin_total = gate_count;
                    end
                    4'd2: begin
                        pass_begin = 1'b1;
                        pass_begin_op = OP_FLUSH;
                        pass_begin_total = 9'd16;
                    end
                    4'd4: begin
                        job_start = 1'b1;
                        job_code = JOB_COEFFS;
                    end
                    default: begin
                    end
                endcase
            end
            STATE_LANE_EVAL: begin
                job_start = 1'b1;
                job_code = JOB_LANE_EVAL;
            end
            STATE_LANE_BIND: begin
                job_start = sub == 4'd1;
                job_code = JOB_LANE_BIND;
            end
            STATE_GATE_PREP: begin
                case (sub)
                    4'd0: begin
                        job_start = 1'b1;
                        job_code = JOB_FOLD;
                    end
                    4'd2: begin
                        job_start = 1'b1;
                        job_code = JOB_MU;
                    end
                    4'd4: begin
                        weight_start = 1'b1;
                        weight_mode = WEIGHT_MU;
                        pass_begin = 1'b1;
                        pass_begin_op = OP_COEF;
                        pass_begin_total = 9'd16;
                    end
                    4'd6: begin
                        pass_begin = 1'b1;
                        pass_begin_op = OP_SCALE;
                        pass_begin_total = gate_count;
                    end
                    4'd8: begin
                        job_start = 1'b1;
                        job_code = JOB_COEFFS;
                    end
                    default: begin
                    end
                endcase
            end
            STATE_GATE_EVAL: begin
                job_start = 1'b1;
                job_code = JOB_GATE_EVAL;
            end
            STATE_GATE_BIND: begin
                job_start = sub == 4'd1;
                job_code = JOB_GATE_BIND;
            end
            STATE_FINAL: begin
                job_start = sub == 4'd0;
                job_code = JOB_FINAL;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            sub <= '0;
            busy <= 1'b0;
            round_index <= '0;
            sink_mode <= SINK_NONE;
            layers <= '0;
            rounds <= '0;
            previous_valid <= 1'b0;
            layer_error <= 1'b0;
            ch_valid <= 1'b0;
        end else begin
            ch_valid <= challenge_ready_to_take && round_phase == PHASE_COPY;
            if (wiring_error || kind_error) begin
                layer_error <= 1'b1;
            end
            if (challenge_ready_to_take) begin
                rounds <= rounds + 32'd1;
            end

            case (state)
                STATE_IDLE: begin
                    if (start_accept) begin
                        busy <= 1'b1;
                        round_index <= '0;
                        layer_error <= 1'b0;
                        load_index <= '0;
                        sub <= '0;
                        state <= chain_request ? STATE_WIRING : STATE_CLAIM;
                    end
                end

                STATE_CLAIM: begin
                    if (beat_valid) begin
                        load_index <= load_last ? 8'd0 : load_index + 8'd1;
                        if (load_last) begin
                            state <= STATE_WIRING;
                        end
                    end
                end

                STATE_WIRING: begin
                    if (beat_valid) begin
                        load_index <= load_index + 8'd1;
                        if (load_last) begin
                            state <= STATE_BUILD;
                        end
                    end
                end

                STATE_BUILD: begin
                    case (sub)
                        4'd1, 4'd3, 4'd5: begin
                            if (!job_busy) begin
                                sub <= sub + 4'd1;
                            end
                        end
                        4'd7: begin
                            if (!job_busy && !value_active) begin
                                sub <= 4'd8;
                            end
                        end
                        4'd9: begin
                            if (!pass_active) begin
                                sub <= 4'd10;
                            end
                        end
                        4'd11: begin
                            if (!job_busy) begin
                                sub <= '0;
                                state <= inner_bits != 4'd0 ? STATE_COPY_EVAL : STATE_GATHER;
                            end
                        end
                        default: begin
                            sub <= sub + 4'd1;
                        end
                    endcase
                end

                STATE_COPY_EVAL: begin
                    sink_mode <= SINK_RESULT;
                    if (sub == 4'd0) begin
                        sub <= 4'd1;
                    end else if (!pass_active) begin
                        sub <= '0;
                        state <= STATE_RESULT;
                    end
                end

                STATE_RESULT: begin
                    if (result_accepted) begin
                        state <= STATE_CHALLENGE;
                    end
                end

                STATE_CHALLENGE: begin
                    if (challenge_ready_to_take) begin
                        sub <= '0;
                        case (round_phase)
                            PHASE_COPY: state <= STATE_COPY_BIND;
                            PHASE_LANE: state <= STATE_LANE_BIND;
                            default:    state <= STATE_GATE_BIND;
                        endcase
                    end
                end

                STATE_COPY_BIND: begin
                    case (sub)
                        4'd0: begin
                            if (!job_busy) begin
                                round_index <= round_index + 8'd1;
                                sub <= 4'd1;
                            end
                        end
                        4'd1: sub <= 4'd2;
                        default: begin
                            if (!job_busy && !pass_active) begin
                                sub <= '0;
                                state <= round_index < {4'd0, inner_bits} ? STATE_COPY_EVAL : STATE_GATHER;
                            end
                        end
                    endcase
                end

                STATE_GATHER: begin
                    case (sub)
                        4'd0: begin
                            sink_mode <= SINK_NONE;
                            sub <= 4'd1;
                        end
                        4'd1: begin
                            if (!pass_active) begin
                                sink_mode <= SINK_LANE_SUMS;
                                sub <= 4'd2;
                            end
                        end
                        4'd2: sub <= 4'd3;
                        4'd3: begin
                            if (!pass_active && sink_done) begin
                                sink_mode <= SINK_NONE;
                                sub <= 4'd4;
                            end
                        end
                        4'd4: sub <= 4'd5;
                        default: begin
                            if (!job_busy) begin
                                sub <= '0;
                                state <= STATE_LANE_EVAL;
                            end
                        end
                    endcase
                end

                STATE_LANE_EVAL, STATE_GATE_EVAL: begin
                    state <= STATE_RESULT;
                end

                STATE_LANE_BIND, STATE_GATE_BIND: begin
                    case (sub)
                        4'd0: begin
                            if (!job_busy) begin
                                sub <= 4'd1;
                            end
                        end
                        4'd1: sub <= 4'd2;
                        default: begin
                            if (!job_busy) begin
                                sub <= '0;
                                round_index <= round_index + 8'd1;
                                if (state == STATE_LANE_BIND) begin
                                    state <= round_index + 8'd1 < {4'd0, copy_bits} ? STATE_LANE_EVAL : STATE_GATE_PREP;
                                end else begin
                                    state <= round_index + 8'd1 < {3'd0, round_count} ? STATE_GATE_EVAL : STATE_FINAL;
                                end
                            end
                        end
                    endcase
                end

                STATE_GATE_PREP: begin
                    case (sub)
                        4'd1, 4'd3, 4'd9: begin
                            if (!job_busy) begin
                                sub <= sub == 4'd9 ? 4'd0 : sub + 4'd1;
                                if (sub == 4'd9) begin
                                    state <= STATE_GATE_EVAL;
                                end
                            end
                        end
                        4'd5: begin
                            if (!pass_active) begin
                                sink_mode <= SINK_GATE_VALUES;
                                sub <= 4'd6;
                            end
                        end
                        4'd7: begin
                            if (!pass_active && sink_done) begin
                                sink_mode <= SINK_NONE;
                                sub <= 4'd8;
                            end
                        end
                        default: begin
                            sub <= sub + 4'd1;
                        end
                    endcase
                end

                STATE_FINAL: begin
                    if (sub == 4'd0) begin
                        sub <= 4'd1;
                    end else if (result_accepted) begin
                        busy <= 1'b0;
                        layers <= layers + 32'd1;
                        previous_valid <= 1'b1;
                        previous_copy_bits <= copy_bits;
                        previous_gate_bits <= gate_bits;
                        sub <= '0;
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (challenge_ready_to_take) begin
            ch_data <= challenge_value;
        end
    end

endmodule
