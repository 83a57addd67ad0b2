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
    input  logic [3:0]   error_clear_mask,
    input  logic [3:0]   shape_copy_bits,
    input  logic [3:0]   shape_gate_bits,
    input  logic [3:0]   shape_output_bits,
    input  logic         chain_request,
    output logic         enabled,
    output logic [7:0]   round_index,
    output logic [2:0]   round_phase,
    input  logic         loading,
    output logic [18:0]  status,
    output logic [3:0]   error,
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
    output logic         challenge_open,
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
    output logic [4:0]   job_code,
    input  logic         job_busy,
    input  logic         wiring_error,

    output logic         stream_start,
    output logic [2:0]   stream_kind,
    output logic [3:0]   stream_lane,
    input  logic         stream_idle,
    input  logic         stream_valid,
    input  logic [2:0]   stream_op,
    input  logic         stream_last,
    input  logic [7:0]   stream_address,
    input  logic [7:0]   stream_address_b,
    input  logic         stream_half,
    input  logic         stream_single,
    input  logic [3:0]   stream_select,
    input  logic [63:0]  stream_data,
    output logic         stream_take,
    output logic [2:0]   sink_mode,
    output logic [3:0]   sink_lane,
    input  logic         sink_done,

    output logic [3:0]   ld_valid,
    output logic         ld_sel,
    output logic [7:0]   ld_addr,
    output logic [255:0] ld_data,
    output logic         bc_valid,
    output logic [2:0]   bc_op,
    output logic         bc_last,
    output logic [7:0]   bc_addr,
    output logic [7:0]   bc_addr_b,
    output logic         bc_bank,
    output logic         bc_half,
    output logic [15:0]  bc_mask,
    output logic [63:0]  bc_data,
    output logic         ch_valid,
    output logic [63:0]  ch_data
);

    logic        busy;

    typedef enum logic [4:0] {
        STATE_IDLE,
        STATE_RHO,
        STATE_CLAIM,
        STATE_WIRING,
        STATE_SETUP,
        STATE_COPY_EVAL,
        STATE_RESULT,
        STATE_CHALLENGE,
        STATE_COPY_BIND,
        STATE_GATHER,
        STATE_LANE_PREP,
        STATE_LANE_EVAL,
        STATE_LANE_BIND,
        STATE_GATE_PREP,
        STATE_GATE_EVAL,
        STATE_GATE_BIND,
        STATE_CLAIM_BEAT,
        STATE_SECOND_PREP,
        STATE_FINAL
    } state_t;

    state_t      state;
    logic [4:0]  sub;

    // ------------------------------------------------------------------------
    // Register file requests
    // ------------------------------------------------------------------------

    // The requests are one clk_axi cycle long, so two clk cycles. A rising
    // edge makes the single event, and a register file reset makes none.
    // A request seen while the core is in reset makes no event, so that no
    // register, with a reset or without, acts on it: a request that outlasts
    // the reset acts whole in the first cycle after it, and one that ends
    // with it is lost whole.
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

    assign start_event = reset_n && start_request && !request_seen[3];
    assign enable_set_event = reset_n && enable_set_request && !request_seen[2];
    assign enable_clear_event = reset_n && enable_clear_request && !request_seen[1];
    assign error_clear_event = reset_n && error_clear_request && !request_seen[0];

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
            error <= (error & ~(error_clear_event ? error_clear_mask : 4'd0))
                   | {wiring_error, start_chain_error, start_busy_error, start_shape_error};
        end
    end

    // ------------------------------------------------------------------------
    // Layer shape
    // ------------------------------------------------------------------------

    logic [5:0]  point_length;
    logic [8:0]  output_count;
    logic [8:0]  gate_count;
    logic [3:0]  inner_bits;
    logic [4:0]  first_end;
    logic [5:0]  round_count;
    logic [8:0]  copy_words;
    logic [11:0] value_beats;
    logic [3:0]  request_claim_beats;
    logic [5:0]  request_wiring_beats;
    logic [11:0] request_value_beats;

    assign point_length = {2'd0, copy_bits} + {1'b0, output_bits, 1'b0} + 6'd1;
    assign output_count = 9'd1 << output_bits;
    assign gate_count = 9'd1 << gate_bits;
    assign inner_bits = copy_bits - 4'd4;
    assign first_end = {1'b0, copy_bits} + {1'b0, gate_bits};
    assign round_count = {1'b0, first_end} + {2'd0, gate_bits};
    assign value_beats = 12'd1 << (first_end - 5'd2);

    // Bounds of the loops, registered from the shape and the round
    logic [5:0]  claim_last;
    logic [7:0]  wiring_last;
    logic [10:0] value_last;
    logic [7:0]  first_last_round;
    logic [7:0]  second_last_round;
    logic [7:0]  lane_last_round;

    always_ff @(posedge clk) begin
        copy_words <= gate_count << (inner_bits - 4'd1 - round_index[3:0]);
        claim_last <= point_length - 6'd1;
        wiring_last <= 8'(output_count - 9'd1);
        value_last <= 11'(value_beats - 12'd1);
        first_last_round <= {3'd0, first_end} - 8'd1;
        second_last_round <= {2'd0, round_count} - 8'd1;
        lane_last_round <= {4'd0, copy_bits} - 8'd1;
    end

    assign request_claim_beats = 4'(({2'd0, shape_copy_bits} + {1'b0, shape_output_bits, 1'b0} + 6'd4) >> 2);
    assign request_wiring_beats = shape_output_bits >= 4'd3 ? 6'(6'd1 << (shape_output_bits - 4'd3)) : 6'd1;
    assign request_value_beats = 12'd1 << ({1'b0, shape_copy_bits} + {1'b0, shape_gate_bits} - 5'd2);

    // The load lengths follow the shape register two cycles late, which a
    // START written after SHAPE never sees. CHAIN comes with START, so
    // both totals are ready.
    logic [3:0]  claim_beats;
    logic [5:0]  wiring_beats;
    logic [11:0] value_part_beats;
    logic [11:0] chained_beats;
    logic [11:0] claimed_beats;

    always_ff @(posedge clk) begin
        claim_beats <= request_claim_beats;
        wiring_beats <= request_wiring_beats;
        value_part_beats <= request_value_beats;
        chained_beats <= {6'd0, wiring_beats} + value_part_beats;
        claimed_beats <= {8'd0, claim_beats} + {6'd0, wiring_beats} + value_part_beats;
    end

    // A chained layer opens its load once rho has been taken. The load port
    // acts on load_start, so it is held at 0 through a core reset.
    always_ff @(posedge clk) begin
        if (start_accept) begin
            copy_bits <= shape_copy_bits;
            gate_bits <= shape_gate_bits;
            output_bits <= shape_output_bits;
            load_beats <= chain_request ? chained_beats : claimed_beats;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            load_start <= 1'b0;
        end else begin
            load_start <= (start_accept && !chain_request) || (state == STATE_RHO && challenge_valid);
        end
    end

    always_comb begin
        if (state == STATE_CLAIM_BEAT) begin
            round_phase = PHASE_CLAIM;
        end else if (state == STATE_FINAL) begin
            round_phase = PHASE_FINAL;
        end else if (round_index < {4'd0, inner_bits}) begin
            round_phase = PHASE_COPY;
        end else if (round_index < {4'd0, copy_bits}) begin
            round_phase = PHASE_LANE;
        end else if (round_index < {3'd0, first_end}) begin
            round_phase = PHASE_FIRST;
        end else begin
            round_phase = PHASE_SECOND;
        end
    end

    // The register file reads STATUS from this copy, one cycle behind, so
    // that the phase decode does not reach its read data register in the
    // same cycle. All its fields come from one cycle.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            status <= '0;
        end else begin
            status <= {busy ? round_phase : 3'd0, busy ? round_index : 8'd0, 5'd0, enabled, loading, busy};
        end
    end

    logic [15:0] layer_number;

    assign layer_number = layers[15:0] + 16'd1;
    assign result_tag = {16'd0, layer_number, 20'd0, layer_error, round_phase, round_index};

    // ------------------------------------------------------------------------
    // Lane operations
    // ------------------------------------------------------------------------

    // Operations come from the predicate unit's stream or from the passes
    // below, which need no table. One source runs at a time.
    logic        pass_begin;
    logic [2:0]  pass_begin_op;
    logic [8:0]  pass_begin_total;
    logic        pass_begin_paced;
    logic        pass_active;
    logic [2:0]  pass_op;
    logic [8:0]  pass_index;
    logic [8:0]  pass_total;
    logic        pass_bank;
    logic        pass_paced;
    logic        stream_enable;

    logic        candidate_valid;
    logic [2:0]  candidate_op;
    logic        candidate_last;
    logic [7:0]  candidate_address;
    logic [7:0]  candidate_address_b;
    logic        candidate_half;
    logic        candidate_single;
    logic [3:0]  candidate_select;
    logic [63:0] candidate_data;
    logic        candidate_bank;

    logic [2:0]  last_op;
    logic [3:0]  gap;
    logic [2:0]  load_idle;
    logic        spacing_ok;
    logic        issue;
    logic        value_take;

    assign stream_enable = state != STATE_COPY_BIND;

    always_comb begin
        if (pass_active) begin
            candidate_valid = 1'b1;
            candidate_op = pass_op;
            candidate_last = 1'b0;
            candidate_address = pass_op == OP_BIND ? pass_index[7:0] : pass_index[8:1];
            candidate_address_b = '0;
            candidate_half = pass_index[0];
            candidate_single = pass_op == OP_FLUSH;
            candidate_select = pass_index[3:0];
            candidate_data = {63'd0, pass_op == OP_COEF};
            candidate_bank = pass_bank;
        end else begin
            candidate_valid = stream_valid && stream_enable;
            candidate_op = stream_op;
            candidate_last = stream_last;
            candidate_address = stream_address;
            candidate_address_b = stream_address_b;
            candidate_half = stream_half;
            candidate_single = stream_single;
            candidate_select = stream_select;
            candidate_data = stream_data;
            candidate_bank = state == STATE_COPY_EVAL ? round_index[0] : inner_bits[0];
        end
    end

    // Spacing of the partition contract. After an EVAL the next evaluating
    // operation comes 3 or at least 5 cycles later, after a PRODUCT 6 or at
    // least 8, and any other kind at least 12 after a PRODUCT. Other changes
    // of kind wait 6 cycles, and the FLUSH operations that build K* are held
    // 3 apart for the table's read-modify-write.
    function automatic logic spacing_met(input logic [2:0] op, input logic paced);
        if (last_op == OP_PRODUCT) begin
            if (op == OP_EVAL || op == OP_PRODUCT) begin
                return gap == 4'd6 || gap >= 4'd8;
            end
            return gap >= 4'd12;
        end
        if (last_op == OP_EVAL && (op == OP_EVAL || op == OP_PRODUCT)) begin
            return gap == 4'd3 || gap >= 4'd5;
        end
        if (op == last_op) begin
            return !paced || gap >= 4'd3;
        end
        return gap >= 4'd6;
    endfunction

    // Each source is judged on its own, which keeps the source select out
    // of the issue decision.
    assign spacing_ok = pass_active ? spacing_met(pass_op, pass_paced) : spacing_met(stream_op, 1'b0);
    assign issue = candidate_valid && spacing_ok && load_idle == 3'd6;
    assign stream_take = issue && !pass_active;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pass_active <= 1'b0;
            last_op <= OP_NOP;
            gap <= 4'd15;
            load_idle <= 3'd6;
            bc_valid <= 1'b0;
        end else begin
            if (pass_begin) begin
                pass_active <= 1'b1;
                pass_op <= pass_begin_op;
                pass_total <= pass_begin_total;
                pass_paced <= pass_begin_paced;
                pass_index <= '0;
                pass_bank <= pass_begin_op == OP_BIND ? round_index[0] : inner_bits[0];
            end else if (issue && pass_active) begin
                pass_index <= pass_index + 9'd1;
                if (pass_index == pass_total - 9'd1) begin
                    pass_active <= 1'b0;
                end
            end

            if (issue) begin
                last_op <= candidate_op;
                gap <= 4'd1;
            end else if (gap != 4'd15) begin
                gap <= gap + 4'd1;
            end

            if (value_take) begin
                load_idle <= '0;
            end else if (load_idle != 3'd6) begin
                load_idle <= load_idle + 3'd1;
            end

            bc_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            bc_op <= candidate_op;
            bc_last <= candidate_last;
            bc_addr <= candidate_address;
            bc_addr_b <= candidate_address_b;
            bc_half <= candidate_half;
            bc_bank <= candidate_bank;
            bc_mask <= candidate_single ? 16'd1 << candidate_select : 16'hFFFF;
            bc_data <= candidate_data;
        end
    end

    // ------------------------------------------------------------------------
    // Round length of layers with full banks
    // ------------------------------------------------------------------------

    logic        full_banks;
    logic        counting;
    logic [15:0] cycle_count;
    logic        read_first;
    logic        read_first_set;
    logic        first_read;
    logic        first_read_seen;
    logic        first_round_read;

    assign full_banks = first_end == 5'd13;
    assign first_read = issue && !pass_active && read_first;

    // The count starts and stops a cycle after the reads, which leaves the
    // length as it is.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            first_read_seen <= 1'b0;
        end else begin
            first_read_seen <= first_read;
        end
        first_round_read <= state == STATE_COPY_EVAL && round_index == 8'd0 && full_banks;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_first <= 1'b0;
        end else if (read_first_set) begin
            read_first <= 1'b1;
        end else if (first_read) begin
            read_first <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            counting <= 1'b0;
            round_cycles <= '0;
        end else if (first_read_seen && first_round_read) begin
            counting <= 1'b1;
            cycle_count <= '0;
        end else if (counting) begin
            if (first_read_seen) begin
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
                if (value_index == value_last) begin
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
    // Claim and wiring load
    // ------------------------------------------------------------------------

    logic [7:0]  load_index;
    logic        load_last;
    logic [5:0]  claim_index;

    assign claim_index = load_index[5:0];

    // The claim's slot runs through z_p, z0, z1 and rho, with the group
    // ends registered ahead
    logic [4:0]  claim_next;
    logic [4:0]  copy_end_slot;
    logic [4:0]  first_end_slot;
    logic [4:0]  second_end_slot;

    always_ff @(posedge clk) begin
        copy_end_slot <= 5'({1'b0, copy_bits} - 5'd1);
        first_end_slot <= 5'(FIRST_SLOT_BASE + {1'b0, output_bits} - 5'd1);
        second_end_slot <= 5'(SECOND_SLOT_BASE + {1'b0, output_bits} - 5'd1);
        if (state == STATE_IDLE) begin
            claim_next <= '0;
        end else if (state == STATE_CLAIM && beat_valid) begin
            if (claim_next == copy_end_slot) begin
                claim_next <= FIRST_SLOT_BASE;
            end else if (claim_next == first_end_slot) begin
                claim_next <= SECOND_SLOT_BASE;
            end else if (claim_next == second_end_slot) begin
                claim_next <= RHO_SLOT;
            end else begin
                claim_next <= claim_next + 5'd1;
            end
        end
    end

    always_comb begin
        claim_load = 1'b0;
        claim_slot = claim_next;
        claim_value = beat_data[64 * load_index[1:0] +: 64];
        wiring_load = 1'b0;
        wiring_load_address = load_index;
        wiring_load_entry = beat_data[32 * load_index[2:0] +: 32];
        layer_beat_take = 1'b0;
        load_last = 1'b0;
        if (state == STATE_RHO) begin
            claim_load = challenge_valid;
            claim_slot = RHO_SLOT;
            claim_value = challenge_value;
        end
        if (state == STATE_CLAIM && beat_valid) begin
            claim_load = 1'b1;
            load_last = claim_index == claim_last;
            layer_beat_take = load_index[1:0] == 2'd3 || load_last;
        end
        if (state == STATE_WIRING && beat_valid) begin
            wiring_load = 1'b1;
            load_last = load_index == wiring_last;
            layer_beat_take = load_index[2:0] == 3'd7 || load_last;
        end
    end

    // ------------------------------------------------------------------------
    // Layer sequence
    // ------------------------------------------------------------------------

    logic        round_take;
    logic [3:0]  product_lane;
    logic        stream_complete;

    assign round_take = state == STATE_CHALLENGE && challenge_valid && !job_busy;
    assign challenge_take = round_take || (state == STATE_RHO && challenge_valid);
    assign stream_complete = stream_idle && !stream_valid;
    assign sink_lane = product_lane;

    // Steps that start a job, a stream or a pass
    always_comb begin
        job_start = 1'b0;
        job_code = JOB_LAYER;
        stream_start = 1'b0;
        stream_kind = STREAM_EVALUATE;
        stream_lane = product_lane;
        pass_begin = 1'b0;
        pass_begin_op = OP_BIND;
        pass_begin_total = copy_words;
        pass_begin_paced = 1'b0;
        value_open = 1'b0;
        read_first_set = 1'b0;
        case (state)
            STATE_WIRING: begin
                value_open = beat_valid && load_last;
            end
            STATE_SETUP: begin
                case (sub)
                    5'd0: begin
                        job_start = 1'b1;
                        job_code = JOB_LAYER;
                    end
                    5'd2: begin
                        job_start = 1'b1;
                        job_code = JOB_EQ_FIRST;
                    end
                    5'd4: begin
                        job_start = 1'b1;
                        job_code = JOB_EQ_SECOND;
                    end
                    5'd6: begin
                        job_start = 1'b1;
                        job_code = JOB_WEIGHTS;
                    end
                    5'd8: begin
                        job_start = 1'b1;
                        job_code = JOB_FTABLE;
                    end
                    5'd10: begin
                        job_start = inner_bits != 4'd0;
                        job_code = JOB_LINEAR_LIST;
                    end
                    5'd12: begin
                        job_start = 1'b1;
                        job_code = JOB_LANE_TABLE;
                    end
                    5'd14: begin
                        stream_start = 1'b1;
                        stream_kind = STREAM_COEFS;
                    end
                    5'd16: begin
                        job_start = inner_bits != 4'd0;
                        job_code = JOB_SUFFIX;
                    end
                    5'd18: begin
                        stream_start = inner_bits != 4'd0;
                        stream_kind = STREAM_EVALUATE;
                        read_first_set = 1'b1;
                    end
                    default: begin
                    end
                endcase
            end
            STATE_CHALLENGE: begin
                job_start = round_take;
                job_code = JOB_CHALLENGE;
                pass_begin = round_take && round_phase == PHASE_COPY;
                pass_begin_op = OP_BIND;
            end
            STATE_COPY_BIND: begin
                if (sub == 5'd0 && round_index < {4'd0, inner_bits}) begin
                    stream_start = 1'b1;
                    stream_kind = STREAM_EVALUATE;
                    read_first_set = 1'b1;
                end
            end
            STATE_GATHER: begin
                case (sub)
                    5'd0: begin
                        pass_begin = 1'b1;
                        pass_begin_op = OP_COEF;
                        pass_begin_total = 9'd1;
                    end
                    5'd2: begin
                        stream_start = 1'b1;
                        stream_kind = STREAM_DOT_F;
                        read_first_set = 1'b1;
                    end
                    5'd4, 5'd10: begin
                        pass_begin = 1'b1;
                        pass_begin_op = OP_FLUSH;
                        pass_begin_total = 9'd16;
                        pass_begin_paced = sub == 5'd10;
                    end
                    5'd6: begin
                        stream_start = 1'b1;
                        stream_kind = STREAM_SCALE_B;
                    end
                    5'd8: begin
                        stream_start = 1'b1;
                        stream_kind = STREAM_DOT_A;
                    end
                    default: begin
                    end
                endcase
            end
            STATE_LANE_PREP: begin
                job_start = sub == 5'd0;
                job_code = JOB_LANE_SUFFIX;
            end
            STATE_LANE_EVAL: begin
                job_start = 1'b1;
                job_code = JOB_LANE_EVAL;
            end
            STATE_LANE_BIND: begin
                job_start = sub == 5'd1;
                job_code = JOB_LANE_BIND;
            end
            STATE_GATE_PREP: begin
                case (sub)
                    5'd0: begin
                        job_start = 1'b1;
                        job_code = JOB_LANE_TABLE;
                    end
                    5'd2: begin
                        stream_start = 1'b1;
                        stream_kind = STREAM_COEFS;
                    end
                    5'd4: begin
                        pass_begin = 1'b1;
                        pass_begin_op = OP_SCALE;
                        pass_begin_total = gate_count;
                    end
                    5'd6: begin
                        job_start = 1'b1;
                        job_code = JOB_FIRST_MUL;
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
                job_start = sub == 5'd1;
                job_code = JOB_GATE_BIND;
            end
            STATE_CLAIM_BEAT: begin
                job_start = sub == 5'd0;
                job_code = JOB_CLAIM;
            end
            STATE_SECOND_PREP: begin
                case (sub)
                    5'd0: begin
                        job_start = 1'b1;
                        job_code = JOB_EQ_POINT;
                    end
                    5'd2: begin
                        job_start = 1'b1;
                        job_code = JOB_SECOND_MUL;
                    end
                    5'd4: begin
                        pass_begin = 1'b1;
                        pass_begin_op = OP_SCALE;
                        pass_begin_total = gate_count;
                    end
                    default: begin
                    end
                endcase
            end
            STATE_FINAL: begin
                job_start = sub == 5'd0;
                job_code = JOB_FINAL;
            end
            default: begin
            end
        endcase
    end

    // The port opens for rho a cycle after the chained start.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            challenge_open <= 1'b0;
        end else begin
            challenge_open <= state == STATE_IDLE && start_accept && chain_request;
        end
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
            ch_valid <= round_take && round_phase == PHASE_COPY;
            if (wiring_error) begin
                layer_error <= 1'b1;
            end
            if (challenge_take) begin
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
                        state <= chain_request ? STATE_RHO : STATE_CLAIM;
                    end
                end

                STATE_RHO: begin
                    if (challenge_valid) begin
                        state <= STATE_WIRING;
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
                            state <= STATE_SETUP;
                        end
                    end
                end

                STATE_SETUP: begin
                    case (sub)
                        5'd13: begin
                            if (!job_busy && !value_active) begin
                                sub <= 5'd14;
                            end
                        end
                        5'd15: begin
                            if (stream_complete) begin
                                sub <= 5'd16;
                            end
                        end
                        5'd18: begin
                            sub <= '0;
                            if (inner_bits != 4'd0) begin
                                sink_mode <= SINK_RESULT;
                                state <= STATE_COPY_EVAL;
                            end else begin
                                state <= STATE_GATHER;
                            end
                        end
                        default: begin
                            if (sub[0] == 1'b0 || !job_busy) begin
                                sub <= sub + 5'd1;
                            end
                        end
                    endcase
                end

                STATE_COPY_EVAL: begin
                    if (bc_valid && bc_last) begin
                        state <= STATE_RESULT;
                    end
                end

                STATE_RESULT: begin
                    if (result_accepted) begin
                        state <= STATE_CHALLENGE;
                    end
                end

                STATE_CHALLENGE: begin
                    if (round_take) begin
                        sub <= '0;
                        case (round_phase)
                            PHASE_COPY: begin
                                round_index <= round_index + 8'd1;
                                state <= STATE_COPY_BIND;
                            end
                            PHASE_LANE: state <= STATE_LANE_BIND;
                            default:    state <= STATE_GATE_BIND;
                        endcase
                    end
                end

                STATE_COPY_BIND: begin
                    if (sub == 5'd0) begin
                        sub <= 5'd1;
                    end else if (!pass_active && !job_busy) begin
                        sub <= '0;
                        if (round_index < {4'd0, inner_bits}) begin
                            state <= STATE_COPY_EVAL;
                        end else begin
                            sink_mode <= SINK_NONE;
                            state <= STATE_GATHER;
                        end
                    end
                end

                STATE_GATHER: begin
                    case (sub)
                        5'd1: begin
                            if (!pass_active) begin
                                sub <= 5'd2;
                            end
                        end
                        5'd3: begin
                            if (stream_complete) begin
                                sink_mode <= SINK_LANE_SUMS;
                                sub <= 5'd4;
                            end
                        end
                        5'd5: begin
                            if (!pass_active && sink_done) begin
                                sink_mode <= SINK_NONE;
                                product_lane <= '0;
                                sub <= 5'd12;
                            end
                        end
                        5'd7: begin
                            if (stream_complete && sink_done) begin
                                sink_mode <= SINK_NONE;
                                sub <= 5'd8;
                            end
                        end
                        5'd9: begin
                            if (stream_complete) begin
                                sink_mode <= SINK_PAIR_TABLE;
                                sub <= 5'd10;
                            end
                        end
                        5'd11: begin
                            if (!pass_active && sink_done) begin
                                if (product_lane == 4'd15) begin
                                    sink_mode <= SINK_NONE;
                                    sub <= '0;
                                    state <= STATE_LANE_PREP;
                                end else begin
                                    sink_mode <= SINK_NONE;
                                    product_lane <= product_lane + 4'd1;
                                    sub <= 5'd12;
                                end
                            end
                        end
                        5'd12: begin
                            sink_mode <= SINK_MUL_VALUES;
                            sub <= 5'd6;
                        end
                        default: begin
                            sub <= sub + 5'd1;
                        end
                    endcase
                end

                STATE_LANE_PREP: begin
                    if (sub == 5'd0) begin
                        sub <= 5'd1;
                    end else if (!job_busy) begin
                        sub <= '0;
                        state <= STATE_LANE_EVAL;
                    end
                end

                STATE_LANE_EVAL, STATE_GATE_EVAL: begin
                    state <= STATE_RESULT;
                end

                STATE_LANE_BIND, STATE_GATE_BIND: begin
                    case (sub)
                        5'd0: begin
                            if (!job_busy) begin
                                sub <= 5'd1;
                            end
                        end
                        5'd1: sub <= 5'd2;
                        default: begin
                            if (!job_busy) begin
                                sub <= '0;
                                round_index <= round_index + 8'd1;
                                if (state == STATE_LANE_BIND) begin
                                    state <= round_index == lane_last_round ? STATE_GATE_PREP : STATE_LANE_EVAL;
                                end else if (round_index == first_last_round) begin
                                    state <= STATE_CLAIM_BEAT;
                                end else if (round_index == second_last_round) begin
                                    state <= STATE_FINAL;
                                end else begin
                                    state <= STATE_GATE_EVAL;
                                end
                            end
                        end
                    endcase
                end

                STATE_GATE_PREP, STATE_SECOND_PREP: begin
                    case (sub)
                        5'd1: begin
                            if (!job_busy) begin
                                sub <= 5'd2;
                            end
                        end
                        5'd3: begin
                            if ((state == STATE_GATE_PREP && stream_complete) || (state == STATE_SECOND_PREP && !job_busy)) begin
                                sink_mode <= SINK_GATE_VALUES;
                                sub <= 5'd4;
                            end
                        end
                        5'd5: begin
                            if (!pass_active && sink_done) begin
                                sink_mode <= SINK_NONE;
                                if (state == STATE_SECOND_PREP) begin
                                    sub <= '0;
                                    state <= STATE_GATE_EVAL;
                                end else begin
                                    sub <= 5'd6;
                                end
                            end
                        end
                        5'd7: begin
                            if (!job_busy) begin
                                sub <= '0;
                                state <= STATE_GATE_EVAL;
                            end
                        end
                        default: begin
                            sub <= sub + 5'd1;
                        end
                    endcase
                end

                STATE_CLAIM_BEAT: begin
                    if (sub == 5'd0) begin
                        sub <= 5'd1;
                    end else if (result_accepted) begin
                        sub <= '0;
                        state <= STATE_SECOND_PREP;
                    end
                end

                STATE_FINAL: begin
                    if (sub == 5'd0) begin
                        sub <= 5'd1;
                    end else if (result_accepted) begin
                        busy <= 1'b0;
                        round_index <= '0;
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
        if (round_take) begin
            ch_data <= challenge_value;
        end
    end

endmodule
