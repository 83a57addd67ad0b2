// ============================================================================
// predicate_unit.sv : gate tables, operation streams and top rounds
// ============================================================================

module predicate_unit
    import tile_package::*;
(
    input  logic         clk,
    input  logic         reset_n,
    input  logic         test_mode,

    input  logic [3:0]   copy_bits,
    input  logic [3:0]   gate_bits,
    input  logic [3:0]   output_bits,
    input  logic [7:0]   round_index,

    input  logic         claim_load,
    input  logic [4:0]   claim_slot,
    input  logic [63:0]  claim_value,

    input  logic         wiring_load,
    input  logic [7:0]   wiring_load_address,
    input  logic [31:0]  wiring_load_entry,

    input  logic         job_start,
    input  logic [4:0]   job_code,
    input  logic [63:0]  challenge,
    output logic         job_busy,
    output logic         wiring_error,

    input  logic         stream_start,
    input  logic [2:0]   stream_kind,
    input  logic [3:0]   stream_lane,
    output logic         stream_idle,
    output logic         stream_valid,
    output logic [2:0]   stream_op,
    output logic         stream_last,
    output logic [7:0]   stream_address,
    output logic [7:0]   stream_address_b,
    output logic         stream_half,
    output logic         stream_single,
    output logic [3:0]   stream_select,
    output logic [63:0]  stream_data,
    input  logic         stream_take,

    input  logic         sum_valid,
    input  logic [63:0]  sum0,
    input  logic [63:0]  sum1,
    input  logic [63:0]  sum2,
    input  logic [2:0]   sink_mode,
    input  logic [3:0]   sink_lane,
    output logic         sink_done,

    output logic         beat_valid,
    output logic [191:0] beat_data
);

    localparam int STREAM_DEPTH = 6;

    // ------------------------------------------------------------------------
    // Shape and round
    // ------------------------------------------------------------------------

    logic       job_active;
    logic [4:0] job;
    logic [8:0] gate_count;
    logic [8:0] output_count;
    logic [3:0] inner_bits;
    logic [4:0] first_end;
    logic       second_phase;
    logic [1:0] lane_round;
    logic [3:0] gate_round;
    logic [3:0] quad_shift;
    logic [3:0] quad_count;

    assign gate_count = 9'd1 << gate_bits;
    assign output_count = 9'd1 << output_bits;
    assign inner_bits = copy_bits - 4'd4;
    assign first_end = {1'b0, copy_bits} + {1'b0, gate_bits};
    assign quad_shift = 4'd3 - {2'd0, lane_round};
    assign quad_count = 4'd8 >> lane_round;

    // The round's place and the loops' last indices are registered from the
    // shape and the round, in two steps. The sequencer changes the round at
    // least two cycles before a job compares against them, and the lengths
    // of the gate lists only within their builds.
    always_ff @(posedge clk) begin
        second_phase <= round_index >= {3'd0, first_end};
        lane_round <= round_index[1:0] - inner_bits[1:0];
        if (round_index >= {3'd0, first_end}) begin
            gate_round <= round_index[3:0] - first_end[3:0];
        end else begin
            gate_round <= round_index[3:0] - copy_bits;
        end
    end

    logic [8:0] gate_last;
    logic [8:0] output_last;
    logic [8:0] pair_last;
    logic [8:0] quad_last;
    logic [7:0] quad_base;
    logic [8:0] mul_last;
    logic       mul_empty;
    logic [8:0] linear_last;
    logic [8:0] pair_count;
    logic [8:0] quad_total;

    always_comb begin
        pair_count = gate_count >> (gate_round + 4'd1);
        quad_total = job == JOB_LANE_BIND ? 9'd1 << {quad_shift[2:0], 1'b0} : {5'd0, quad_count};
    end

    always_ff @(posedge clk) begin
        gate_last <= gate_count - 9'd1;
        output_last <= output_count - 9'd1;
        pair_last <= pair_count - 9'd1;
        quad_last <= quad_total - 9'd1;
        quad_base <= {4'd0, quad_count};
    end

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    logic        wiring_enable;
    logic        wiring_write;
    logic [7:0]  wiring_address;
    logic [31:0] wiring_write_data;
    logic [31:0] wiring_read_data;
    logic [31:0] wiring_value;

    logic        weight_enable;
    logic        weight_write;
    logic [7:0]  weight_address;
    logic [63:0] weight_write_data;
    logic [63:0] weight_read_data;
    logic [63:0] weight_value;

    logic        aux_enable;
    logic        aux_write;
    logic [7:0]  aux_address;
    logic [63:0] aux_write_data;
    logic [63:0] aux_read_data;
    logic [63:0] aux_value;

    logic        lane_enable;
    logic        lane_write;
    logic [7:0]  lane_address;
    logic [63:0] lane_write_data;
    logic [63:0] lane_read_data;
    logic [63:0] lane_value;

    logic        gate_enable;
    logic        gate_write;
    logic [7:0]  gate_address;
    logic [63:0] gate_write_data;
    logic [63:0] gate_read_data;
    logic [63:0] gate_value;

    sram_256x32 u_wiring (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (wiring_enable),
        .write      (wiring_write),
        .address    (wiring_address),
        .write_data (wiring_write_data),
        .read_data  (wiring_read_data)
    );

    sram_256x64 u_weight (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (weight_enable),
        .write      (weight_write),
        .address    (weight_address),
        .write_data (weight_write_data),
        .read_data  (weight_read_data)
    );

    sram_256x64 u_eq_aux (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (aux_enable),
        .write      (aux_write),
        .address    (aux_address),
        .write_data (aux_write_data),
        .read_data  (aux_read_data)
    );

    sram_256x64 u_lane_gather (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (lane_enable),
        .write      (lane_write),
        .address    (lane_address),
        .write_data (lane_write_data),
        .read_data  (lane_read_data)
    );

    sram_256x64 u_gate_gather (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (gate_enable),
        .write      (gate_write),
        .address    (gate_address),
        .write_data (gate_write_data),
        .read_data  (gate_read_data)
    );

    // A macro's read data stays until its next read, so a value register
    // holds a read from two cycles after it until two cycles after the
    // next read of the same macro. The schedules below rely on that.
    always_ff @(posedge clk) begin
        wiring_value <= wiring_read_data;
        weight_value <= weight_read_data;
        aux_value <= aux_read_data;
        lane_value <= lane_read_data;
        gate_value <= gate_read_data;
    end

    // ------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------

    logic [63:0] mult0_a;
    logic [63:0] mult0_b;
    logic [63:0] mult1_a;
    logic [63:0] mult1_b;
    logic [63:0] product0;
    logic [63:0] product1;

    gf_mult u_mult0 (
        .clk     (clk),
        .a       (mult0_a),
        .b       (mult0_b),
        .product (product0)
    );

    gf_mult u_mult1 (
        .clk     (clk),
        .a       (mult1_a),
        .b       (mult1_b),
        .product (product1)
    );

    // ------------------------------------------------------------------------
    // Claim point and challenges
    // ------------------------------------------------------------------------

    // Challenge r_k replaces its variable's claim element once the layer no
    // longer needs it, so the slots hold the next layer's claim point.
    logic [63:0] point [29];
    logic [4:0]  point_index;
    logic [63:0] point_value;
    logic        point_store;
    logic [4:0]  store_slot;
    logic [4:0]  challenge_slot;
    logic [63:0] challenge_value;

    always_ff @(posedge clk) begin
        if (claim_load) begin
            point[claim_slot] <= claim_value;
        end else if (point_store) begin
            point[challenge_slot] <= challenge_value;
        end
        point_value <= point[point_index];
    end

    // ------------------------------------------------------------------------
    // Job control
    // ------------------------------------------------------------------------

    logic [3:0]  step;
    logic [8:0]  issue_index;
    logic [8:0]  write_index;
    logic [3:0]  level;
    logic [2:0]  phase;
    logic [9:1]  tag_valid;
    logic [9:1]  tag_last;
    logic [1:0]  tag_fill [1:2];
    logic        tag_empty;

    logic        job_double;
    logic        job_quad;
    logic        job_pair;
    logic        job_mul;
    logic        quad_bind;
    logic        pair_bind;
    logic        first_mul;

    logic [3:0]  double_levels;
    logic [4:0]  double_top;
    logic        double_in_place;
    logic [7:0]  double_source_base;
    logic [7:0]  double_target_base;
    logic [63:0] double_seed;
    logic [63:0] double_memory_value;
    logic [63:0] even_value;

    logic        issue_read;
    logic        issue_last;
    logic        issue_zero;
    logic [2:0]  pair_period;
    logic        local_result_start;

    logic [8:0]  mul_count;
    logic [8:0]  linear_count;
    logic [7:0]  wiring_target;
    logic        second_pending;
    logic [1:0]  gate_kind;
    logic        first_in_range;
    logic        second_in_range;
    logic        gate_used;
    logic [63:0] combined_weight;
    logic [7:0]  mul_target;

    logic [63:0] x_claim;

    assign job_busy = job_active;
    assign tag_empty = tag_valid == '0;

    // Job classes, decoded at the start
    logic [18:0] job_hot;

    always_ff @(posedge clk) begin
        if (job_start && !job_active) begin
            job_hot <= 19'd1 << job_code;
            job_double <= job_code == JOB_EQ_FIRST || job_code == JOB_EQ_SECOND || job_code == JOB_SUFFIX
                       || job_code == JOB_LANE_TABLE || job_code == JOB_LANE_SUFFIX || job_code == JOB_EQ_POINT;
            job_quad <= job_code == JOB_LANE_EVAL || job_code == JOB_LANE_BIND;
            job_pair <= job_code == JOB_GATE_EVAL || job_code == JOB_GATE_BIND;
            job_mul <= job_code == JOB_FIRST_MUL || job_code == JOB_SECOND_MUL;
            quad_bind <= job_code == JOB_LANE_BIND;
            pair_bind <= job_code == JOB_GATE_BIND;
            first_mul <= job_code == JOB_FIRST_MUL;
        end
    end

    // Table build parameters, taken at the job's start
    logic [3:0]  start_levels;
    logic [4:0]  start_top;
    logic        start_in_place;

    always_comb begin
        start_levels = output_bits;
        start_top = FIRST_SLOT_BASE + {1'b0, output_bits};
        start_in_place = 1'b1;
        case (job_code)
            JOB_EQ_SECOND: begin
                start_top = SECOND_SLOT_BASE + {1'b0, output_bits};
            end
            JOB_SUFFIX: begin
                start_levels = inner_bits - 4'd1;
                start_top = {1'b0, inner_bits};
                start_in_place = 1'b0;
            end
            JOB_LANE_TABLE: begin
                start_levels = 4'd4;
                start_top = {1'b0, copy_bits};
            end
            JOB_LANE_SUFFIX: begin
                start_levels = 4'd3;
                start_top = {1'b0, copy_bits};
                start_in_place = 1'b0;
            end
            JOB_EQ_POINT: begin
                start_levels = gate_bits;
                start_top = FIRST_SLOT_BASE + {1'b0, gate_bits};
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (job_start && !job_active) begin
            double_levels <= start_levels;
            double_top <= start_top;
            double_in_place <= start_in_place;
        end
    end

    always_comb begin
        double_seed = 64'd1;
        double_memory_value = weight_value;
        case (job)
            JOB_EQ_SECOND: begin
                double_seed = point_value;
                double_memory_value = aux_value;
            end
            JOB_SUFFIX, JOB_LANE_TABLE, JOB_LANE_SUFFIX: begin
                double_memory_value = gate_value;
            end
            JOB_EQ_POINT: begin
                double_seed = x_claim;
                double_memory_value = aux_value;
            end
            default: begin
            end
        endcase
    end

    // A table of 2^m entries that is not built in place sits at 2^m, so
    // that its addresses need no adder. Level changes two cycles before a
    // level's first read.
    always_ff @(posedge clk) begin
        double_source_base <= double_in_place ? 8'd0 : 8'(9'd1 << (level - 4'd1));
        double_target_base <= double_in_place ? 8'd0 : 8'(9'd1 << level);
    end

    // Read periods, chosen to leave the write slots free
    always_comb begin
        case (job)
            JOB_GATE_EVAL: pair_period = 3'd2;
            JOB_GATE_BIND: pair_period = 3'd3;
            JOB_LANE_EVAL,
            JOB_LANE_BIND: pair_period = 3'd5;
            default:       pair_period = 3'd3;
        endcase
    end

    // Read issue
    always_comb begin
        issue_read = 1'b0;
        issue_last = 1'b0;
        if (job_active) begin
            case (job)
                JOB_EQ_FIRST, JOB_EQ_SECOND, JOB_SUFFIX, JOB_LANE_TABLE, JOB_LANE_SUFFIX, JOB_EQ_POINT: begin
                    issue_read = step == 4'd3 && phase == 3'd0;
                end
                JOB_WEIGHTS: begin
                    issue_read = step == 4'd0 && phase == 3'd0;
                end
                JOB_LINEAR_LIST: begin
                    issue_read = step == 4'd0;
                end
                JOB_GATE_EVAL, JOB_GATE_BIND: begin
                    issue_read = step == 4'd2 && phase < 3'd2;
                    issue_last = phase == 3'd1;
                end
                JOB_LANE_EVAL, JOB_LANE_BIND: begin
                    issue_read = step == 4'd3 && phase < 3'd4;
                    issue_last = phase == 3'd3;
                end
                JOB_FIRST_MUL, JOB_SECOND_MUL: begin
                    issue_read = step == 4'd1 && phase == 3'd0;
                end
                default: begin
                end
            endcase
        end
    end

    // Wiring entry decode. A gate with an input index beyond the inputs
    // that its kind reads is left out whole.
    assign gate_kind = wiring_value[17:16];
    assign first_in_range = {1'b0, wiring_value[7:0]} < gate_count;
    assign second_in_range = {1'b0, wiring_value[15:8]} < gate_count;
    assign gate_used = gate_kind == 2'd1 ? first_in_range
                     : gate_kind != 2'd0 && first_in_range && second_in_range;
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            wiring_error <= 1'b0;
        end else begin
            wiring_error <= job_active && job == JOB_FTABLE && step == 4'd3 && gate_kind != 2'd0 && !gate_used;
        end
    end

    // Job sequencing
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            job_active <= 1'b0;
            job <= JOB_LAYER;
            step <= '0;
            tag_valid <= '0;
            tag_last <= '0;
        end else begin
            tag_valid <= {tag_valid[8:1], issue_read};
            tag_last <= {tag_last[8:1], issue_read && issue_last};

            if (!job_active) begin
                if (job_start) begin
                    job_active <= 1'b1;
                    job <= job_code;
                    step <= '0;
                end
            end else begin
                case (job)
                    JOB_EQ_FIRST, JOB_EQ_SECOND, JOB_SUFFIX, JOB_LANE_TABLE, JOB_LANE_SUFFIX, JOB_EQ_POINT: begin
                        case (step)
                            4'd0: step <= 4'd1;
                            4'd1: begin
                                if (double_levels == 4'd0) begin
                                    job_active <= 1'b0;
                                end else begin
                                    step <= 4'd2;
                                end
                            end
                            4'd2: step <= 4'd3;
                            4'd3: begin
                                if (phase == 3'd0 && issue_zero) begin
                                    step <= 4'd4;
                                end
                            end
                            default: begin
                                if (tag_empty) begin
                                    if (level == double_levels) begin
                                        job_active <= 1'b0;
                                    end else begin
                                        step <= 4'd2;
                                    end
                                end
                            end
                        endcase
                    end

                    JOB_WEIGHTS: begin
                        if (step == 4'd0) begin
                            if (phase == 3'd0 && issue_index == output_last) begin
                                step <= 4'd1;
                            end
                        end else if (tag_empty) begin
                            job_active <= 1'b0;
                        end
                    end

                    JOB_FTABLE: begin
                        case (step)
                            4'd0: begin
                                if (issue_index == gate_last) begin
                                    step <= 4'd1;
                                end
                            end
                            4'd1: step <= 4'd2;
                            4'd2: step <= 4'd3;
                            4'd3: begin
                                if (gate_used && (gate_kind == 2'd1 || gate_kind == 2'd2)) begin
                                    step <= 4'd4;
                                end else if (issue_index == output_last) begin
                                    job_active <= 1'b0;
                                end else begin
                                    step <= 4'd1;
                                end
                            end
                            4'd4: step <= 4'd5;
                            4'd5: begin
                                if (second_pending) begin
                                    step <= 4'd6;
                                end else if (issue_index == output_last) begin
                                    job_active <= 1'b0;
                                end else begin
                                    step <= 4'd1;
                                end
                            end
                            default: step <= 4'd4;
                        endcase
                    end

                    JOB_LINEAR_LIST: begin
                        if (step == 4'd0) begin
                            if (issue_index == gate_last) begin
                                step <= 4'd1;
                            end
                        end else if (tag_empty) begin
                            job_active <= 1'b0;
                        end
                    end

                    JOB_GATE_EVAL, JOB_GATE_BIND: begin
                        case (step)
                            4'd0: step <= 4'd2;
                            4'd2: begin
                                if (issue_last && issue_index == pair_last) begin
                                    step <= 4'd3;
                                end
                            end
                            default: begin
                                if (tag_empty) begin
                                    job_active <= 1'b0;
                                end
                            end
                        endcase
                    end

                    JOB_LANE_EVAL, JOB_LANE_BIND: begin
                        case (step)
                            4'd0, 4'd1, 4'd2: step <= step + 4'd1;
                            4'd3: begin
                                if (issue_last && issue_index == quad_last) begin
                                    step <= 4'd4;
                                end
                            end
                            default: begin
                                if (tag_empty) begin
                                    job_active <= 1'b0;
                                end
                            end
                        endcase
                    end

                    JOB_FIRST_MUL, JOB_SECOND_MUL: begin
                        case (step)
                            4'd0: begin
                                if (first_mul || issue_index == gate_last) begin
                                    step <= 4'd1;
                                end
                            end
                            4'd1: begin
                                if (mul_empty) begin
                                    job_active <= 1'b0;
                                end else if (phase == 3'd0 && issue_index == mul_last) begin
                                    step <= 4'd2;
                                end
                            end
                            default: begin
                                if (tag_empty) begin
                                    job_active <= 1'b0;
                                end
                            end
                        endcase
                    end

                    JOB_CLAIM, JOB_FINAL: begin
                        if (step == 4'd2) begin
                            job_active <= 1'b0;
                        end else begin
                            step <= step + 4'd1;
                        end
                    end

                    default: begin
                        job_active <= 1'b0;
                    end
                endcase
            end
        end
    end

    assign local_result_start = job_active && tag_empty
                             && ((job == JOB_GATE_EVAL && step == 4'd3) || (job == JOB_LANE_EVAL && step == 4'd4));

    // Read index of the jobs: cleared at a start and at the end of a clear
    // loop, loaded with a level's top entry, stepped up or down
    logic issue_clear;
    logic issue_load;
    logic issue_up;
    logic issue_down;
    logic gate_used_linear;

    assign issue_zero = issue_index == 9'd0;
    assign gate_used_linear = gate_used && (gate_kind == 2'd1 || gate_kind == 2'd2);

    always_comb begin
        issue_clear = (job_start && !job_active)
                   || (job_active && (job_hot[JOB_FTABLE] || job_hot[JOB_SECOND_MUL]) && step == 4'd0
                       && issue_index == gate_last);
        issue_load = job_active && job_double && step == 4'd2;
        issue_down = job_active && job_double && step == 4'd3 && phase == 3'd0 && !issue_zero;
        issue_up = job_active
                && ((job_hot[JOB_WEIGHTS] && step == 4'd0 && phase == 3'd0)
                 || (job_hot[JOB_FTABLE] && step == 4'd0)
                 || (job_hot[JOB_FTABLE] && step == 4'd3 && !gate_used_linear)
                 || (job_hot[JOB_FTABLE] && step == 4'd5 && !second_pending)
                 || (job_hot[JOB_LINEAR_LIST] && step == 4'd0)
                 || (((job_pair && step == 4'd2) || (job_quad && step == 4'd3)) && phase == pair_period - 3'd1)
                 || (job_hot[JOB_SECOND_MUL] && step == 4'd0)
                 || (job_mul && step == 4'd1 && phase == 3'd0));
    end

    always_ff @(posedge clk) begin
        if (issue_clear) begin
            issue_index <= '0;
        end else if (issue_load) begin
            issue_index <= (9'd1 << (level - 4'd1)) - 9'd1;
        end else if (issue_up) begin
            issue_index <= issue_index + 9'd1;
        end else if (issue_down) begin
            issue_index <= issue_index - 9'd1;
        end
    end

    // Other counters of the jobs
    always_ff @(posedge clk) begin
        if (job_start && !job_active) begin
            write_index <= '0;
            phase <= '0;
            level <= 4'd0;
            point_index <= RHO_SLOT;
        end else if (job_active) begin
            case (job)
                JOB_EQ_FIRST, JOB_EQ_SECOND, JOB_SUFFIX, JOB_LANE_TABLE, JOB_LANE_SUFFIX, JOB_EQ_POINT: begin
                    if (step == 4'd1 || (step == 4'd4 && tag_empty && level != double_levels)) begin
                        level <= level + 4'd1;
                        point_index <= double_top - {1'b0, level} - 5'd1;
                    end
                    if (step == 4'd2) begin
                        write_index <= (9'd1 << (level - 4'd1)) - 9'd1;
                        phase <= '0;
                    end
                    if (step == 4'd3) begin
                        phase <= phase == 3'd2 ? 3'd0 : phase + 3'd1;
                    end
                    if (tag_valid[5]) begin
                        write_index <= write_index - 9'd1;
                    end
                end

                JOB_WEIGHTS: begin
                    if (step == 4'd0) begin
                        phase <= {2'd0, !phase[0]};
                    end
                    if (tag_valid[3]) begin
                        write_index <= write_index + 9'd1;
                    end
                end

                JOB_FTABLE: begin
                    if (step == 4'd3) begin
                        wiring_target <= wiring_value[7:0];
                        second_pending <= gate_used && gate_kind == 2'd2;
                    end
                    if (step == 4'd5 && second_pending) begin
                        wiring_target <= wiring_value[15:8];
                        second_pending <= 1'b0;
                    end
                end

                JOB_LINEAR_LIST: begin
                    if (tag_valid[2]) begin
                        write_index <= write_index + 9'd1;
                    end
                end

                JOB_GATE_EVAL, JOB_GATE_BIND, JOB_LANE_EVAL, JOB_LANE_BIND: begin
                    if ((job_pair && step == 4'd2) || (job_quad && step == 4'd3)) begin
                        phase <= phase == pair_period - 3'd1 ? 3'd0 : phase + 3'd1;
                    end
                    if ((pair_bind && tag_last[7]) || (quad_bind && tag_last[6])) begin
                        write_index <= write_index + 9'd1;
                    end
                end

                JOB_FIRST_MUL, JOB_SECOND_MUL: begin
                    if (step == 4'd1) begin
                        phase <= phase == 3'd2 ? 3'd0 : phase + 3'd1;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // Gate list lengths, kept for the whole layer
    always_ff @(posedge clk) begin
        if (job_active && job == JOB_LAYER) begin
            mul_count <= '0;
            linear_count <= '0;
        end
        if (job_active && job == JOB_FTABLE && step == 4'd3 && gate_used && gate_kind == 2'd3) begin
            mul_count <= mul_count + 9'd1;
        end
        if (job_active && job == JOB_LINEAR_LIST && tag_valid[2] && aux_value != '0) begin
            linear_count <= linear_count + 9'd1;
        end
        mul_last <= mul_count - 9'd1;
        mul_empty <= mul_count == 9'd0;
        linear_last <= linear_count - 9'd1;
    end

    // ------------------------------------------------------------------------
    // Table build datapath
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        even_value <= double_memory_value ^ product0;
        combined_weight <= weight_value ^ aux_value;
        if (tag_valid[4]) begin
            mul_target <= first_mul ? wiring_value[7:0] : wiring_value[15:8];
        end
    end

    // ------------------------------------------------------------------------
    // Challenges and the held claim value
    // ------------------------------------------------------------------------

    always_comb begin
        if (round_index < {4'd0, copy_bits}) begin
            store_slot = round_index[4:0];
        end else if (!second_phase) begin
            store_slot = FIRST_SLOT_BASE + round_index[4:0] - {1'b0, copy_bits};
        end else begin
            store_slot = SECOND_SLOT_BASE + round_index[4:0] - first_end;
        end
    end

    always_ff @(posedge clk) begin
        point_store <= 1'b0;
        if (job_start && !job_active && job_code == JOB_CHALLENGE) begin
            challenge_value <= challenge;
            challenge_slot <= store_slot;
            point_store <= 1'b1;
        end
        if (job_active && job == JOB_CLAIM && step == 4'd2) begin
            x_claim <= gate_value;
        end
    end

    // ------------------------------------------------------------------------
    // Gate phase datapath
    // ------------------------------------------------------------------------

    logic [63:0] pair_x_value;
    logic [63:0] pair_x0;
    logic [63:0] pair_x1;
    logic [63:0] pair_y0;
    logic [63:0] pair_y1;
    logic [63:0] pair_x_extra;
    logic [63:0] pair_y_extra;
    logic [63:0] bound_x;
    logic [63:0] bound_y;
    logic [63:0] x_difference_alpha;
    logic [63:0] y_difference_alpha;
    logic [63:0] local_sum [3];

    assign pair_x_value = second_phase ? lane_value : aux_value;

    gf_mul_x u_x_alpha (
        .value   (pair_x0 ^ pair_x1),
        .product (x_difference_alpha)
    );

    gf_mul_x u_y_alpha (
        .value   (pair_y0 ^ pair_y1),
        .product (y_difference_alpha)
    );

    always_ff @(posedge clk) begin
        tag_fill[1] <= phase[1:0];
        tag_fill[2] <= tag_fill[1];
        if (job_pair && tag_valid[2]) begin
            if (tag_fill[2][0]) begin
                pair_x1 <= pair_x_value;
                pair_y1 <= gate_value;
            end else begin
                pair_x0 <= pair_x_value;
                pair_y0 <= gate_value;
            end
        end

        if (tag_last[3]) begin
            if (pair_bind) begin
                pair_x_extra <= pair_x0;
                pair_y_extra <= pair_y0;
            end else begin
                pair_x_extra <= pair_x0 ^ x_difference_alpha;
                pair_y_extra <= pair_y0 ^ y_difference_alpha;
            end
        end

        if (tag_last[5]) begin
            bound_x <= pair_x_extra ^ product0;
            bound_y <= pair_y_extra ^ product1;
        end
    end

    // ------------------------------------------------------------------------
    // Lane round datapath
    // ------------------------------------------------------------------------

    // A quad is K((2b, 2b'), ...) with its four corners read in turn. The
    // sums are registered before they meet a multiplier.
    logic [63:0] corner [3];
    logic [63:0] quad_sum;
    logic [63:0] quad_cross;
    logic [63:0] quad_corner0;
    logic [63:0] quad_corner3;
    logic [63:0] quad_weight;
    logic [63:0] quad_alpha;
    logic [63:0] quad_bound;
    logic [63:0] r_square;
    logic [63:0] sum_alpha;
    logic [63:0] sum_alpha_square;
    logic [63:0] cross_alpha;

    gf_mul_x u_sum_alpha (
        .value   (quad_sum),
        .product (sum_alpha)
    );

    gf_mul_x u_sum_alpha_square (
        .value   (sum_alpha),
        .product (sum_alpha_square)
    );

    gf_mul_x u_cross_alpha (
        .value   (quad_cross),
        .product (cross_alpha)
    );

    always_ff @(posedge clk) begin
        if (job_quad && tag_valid[2] && !tag_last[2]) begin
            corner[tag_fill[2]] <= lane_value;
        end
        if (job_quad && tag_last[2]) begin
            quad_sum <= corner[0] ^ corner[1] ^ corner[2] ^ lane_value;
            quad_cross <= corner[1] ^ corner[2];
            quad_corner0 <= corner[0];
            quad_corner3 <= lane_value;
            quad_weight <= gate_value;
        end
        if (tag_last[3]) begin
            quad_alpha <= quad_corner0 ^ sum_alpha_square ^ cross_alpha;
        end
        if (tag_last[5]) begin
            quad_bound <= quad_corner0 ^ product0 ^ product1;
        end
        if (job_active && job == JOB_LANE_BIND && step == 4'd2) begin
            r_square <= product1;
        end
    end

    // ------------------------------------------------------------------------
    // Round sums of the top rounds
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (job_start && !job_active) begin
            local_sum[0] <= '0;
            local_sum[1] <= '0;
            local_sum[2] <= '0;
        end else if (job_active && (job == JOB_GATE_EVAL || job == JOB_LANE_EVAL)) begin
            if (tag_last[5]) begin
                local_sum[0] <= local_sum[0] ^ product0;
                local_sum[1] <= local_sum[1] ^ product1;
            end
            if (tag_last[6]) begin
                local_sum[2] <= local_sum[2] ^ product0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Operation streams
    // ------------------------------------------------------------------------

    // A slot reads its tables and pushes one lane operation: after 4 cycles,
    // or after 6 for a round's evaluation, whose weight needs a second read
    // that depends on the first. Slots start only while the queue has room
    // for every slot in flight.
    typedef struct packed {
        logic [2:0] op;
        logic       last;
        logic [7:0] address;
        logic [7:0] address_b;
        logic       half;
        logic       single;
        logic [3:0] select;
    } stream_tag_t;

    logic          slot_active;
    logic [2:0]    slot_kind;
    logic [3:0]    slot_lane;
    logic [8:0]    slot_index;
    logic [7:0]    slot_q;
    logic          slot_product;
    logic [3:0]    slot_shift;
    logic [7:0]    slot_base;
    logic [7:0]    slot_q_last;
    logic          slot_issue;
    logic          slot_end;
    logic          slot_q_end;
    logic          slot_part_end;
    logic [8:0]    slot_part_last;
    logic          slot_empty_round;
    logic          slot_evaluate;

    logic [6:1]    stage_valid;
    logic          stage_evaluate [1:6];
    logic          stage_product [1:3];
    logic [7:0]    stage_q [1:2];
    logic [7:0]    stage_suffix [1:2];
    logic [7:0]    stage_index [1:2];
    stream_tag_t   stage_tag [1:6];
    logic [7:0]    evaluate_gate_a;
    logic [7:0]    evaluate_gate_b;

    logic [2:0]    flight;
    logic          push;
    stream_tag_t   push_tag;
    stream_tag_t   queue_tag [STREAM_DEPTH];
    logic [63:0]   queue_data [STREAM_DEPTH];
    logic [2:0]    queue_head;
    logic [2:0]    queue_tail;
    logic [2:0]    queue_count;
    logic          pop;

    assign slot_evaluate = slot_kind == STREAM_EVALUATE;
    assign slot_issue = slot_active && ({1'b0, flight} + {1'b0, queue_count}) < 4'(STREAM_DEPTH);
    assign slot_q_end = !slot_evaluate || slot_q == slot_q_last;
    always_comb begin
        case (slot_kind)
            STREAM_COEFS:    slot_part_last = 9'd15;
            STREAM_DOT_F:    slot_part_last = gate_last;
            STREAM_EVALUATE: slot_part_last = slot_product ? mul_last : linear_last;
            default:         slot_part_last = mul_last;
        endcase
    end
    assign slot_part_end = slot_q_end && slot_index == slot_part_last;
    assign slot_end = slot_empty_round || (slot_part_end && (!slot_evaluate || slot_product || mul_count == 9'd0));

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slot_active <= 1'b0;
        end else if (stream_start) begin
            slot_kind <= stream_kind;
            slot_lane <= stream_lane;
            slot_index <= '0;
            slot_q <= '0;
            slot_shift <= inner_bits - 4'd1 - round_index[3:0];
            slot_base <= 8'd1 << (inner_bits - 4'd1 - round_index[3:0]);
            slot_q_last <= (8'd1 << (inner_bits - 4'd1 - round_index[3:0])) - 8'd1;
            slot_product <= stream_kind == STREAM_EVALUATE && linear_count == 9'd0;
            slot_empty_round <= stream_kind == STREAM_EVALUATE && linear_count == 9'd0 && mul_count == 9'd0;
            case (stream_kind)
                STREAM_SCALE_B, STREAM_DOT_A: slot_active <= mul_count != 9'd0;
                default:                      slot_active <= 1'b1;
            endcase
        end else if (slot_issue) begin
            if (slot_end) begin
                slot_active <= 1'b0;
            end
            if (slot_q_end) begin
                slot_q <= '0;
                if (slot_part_end) begin
                    slot_index <= '0;
                    slot_product <= 1'b1;
                end else begin
                    slot_index <= slot_index + 9'd1;
                end
            end else begin
                slot_q <= slot_q + 8'd1;
            end
        end
    end

    // Slot tags
    stream_tag_t slot_tag;

    always_comb begin
        slot_tag.op = OP_EVAL;
        slot_tag.last = slot_end;
        slot_tag.address = '0;
        slot_tag.address_b = '0;
        slot_tag.half = 1'b0;
        slot_tag.single = 1'b0;
        slot_tag.select = slot_index[3:0];
        case (slot_kind)
            STREAM_COEFS: begin
                slot_tag.op = OP_COEF;
                slot_tag.single = 1'b1;
            end
            STREAM_EVALUATE: begin
                slot_tag.op = slot_empty_round ? OP_FLUSH : (slot_product ? OP_PRODUCT : OP_EVAL);
            end
            STREAM_DOT_F: begin
                slot_tag.op = OP_DOT;
                slot_tag.address = slot_index[8:1];
                slot_tag.half = slot_index[0];
            end
            STREAM_SCALE_B: begin
                slot_tag.op = OP_SCALE;
                slot_tag.single = 1'b1;
                slot_tag.select = slot_lane;
            end
            default: begin
                slot_tag.op = OP_DOT;
            end
        endcase
        if (slot_kind != STREAM_EVALUATE) begin
            slot_tag.last = 1'b0;
        end
    end

    // Word of gate input x and inner pair q' in a round's evaluation
    assign evaluate_gate_a = stage_product[2] ? wiring_value[7:0] : lane_value[7:0];
    assign evaluate_gate_b = wiring_value[15:8];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[5:1], slot_issue && !slot_empty_round};
        end
    end

    always_ff @(posedge clk) begin
        stage_evaluate[1] <= slot_evaluate;
        stage_product[1] <= slot_product;
        stage_q[1] <= slot_q;
        stage_suffix[1] <= slot_base | slot_q;
        stage_suffix[2] <= stage_suffix[1];
        stage_index[1] <= slot_index[7:0];
        stage_tag[1] <= slot_tag;
        stage_evaluate[2] <= stage_evaluate[1];
        stage_product[2] <= stage_product[1];
        stage_product[3] <= stage_product[2];
        stage_q[2] <= stage_q[1];
        stage_index[2] <= stage_index[1];
        stage_tag[2] <= stage_tag[1];
        for (int n = 3; n <= 6; n++) begin
            stage_evaluate[n] <= stage_evaluate[n - 1];
        end
        stage_tag[3] <= stage_tag[2];
        if (stage_evaluate[2]) begin
            stage_tag[3].address <= (evaluate_gate_a << slot_shift) | stage_q[2];
            stage_tag[3].address_b <= (evaluate_gate_b << slot_shift) | stage_q[2];
        end else if (slot_kind == STREAM_SCALE_B) begin
            stage_tag[3].address <= wiring_value[15:9];
            stage_tag[3].half <= wiring_value[8];
        end else if (slot_kind == STREAM_DOT_A) begin
            stage_tag[3].address <= wiring_value[7:1];
            stage_tag[3].half <= wiring_value[0];
        end
        stage_tag[4] <= stage_tag[3];
        stage_tag[5] <= stage_tag[4];
        stage_tag[6] <= stage_tag[5];
    end

    // An empty round is a single FLUSH, pushed without a table read.
    logic empty_push;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            empty_push <= 1'b0;
        end else begin
            empty_push <= slot_issue && slot_empty_round;
        end
    end

    always_comb begin
        push = empty_push || (stage_valid[4] && !stage_evaluate[4]) || (stage_valid[6] && stage_evaluate[6]);
        push_tag = stage_valid[6] && stage_evaluate[6] ? stage_tag[6] : stage_tag[4];
        if (empty_push) begin
            push_tag.op = OP_FLUSH;
            push_tag.last = 1'b1;
            push_tag.single = 1'b0;
        end
    end

    assign pop = stream_take && queue_count != 3'd0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            flight <= '0;
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end else begin
            flight <= flight + {2'd0, slot_issue} - {2'd0, push};
            if (push) begin
                queue_tail <= queue_tail == 3'(STREAM_DEPTH - 1) ? 3'd0 : queue_tail + 3'd1;
            end
            if (pop) begin
                queue_head <= queue_head == 3'(STREAM_DEPTH - 1) ? 3'd0 : queue_head + 3'd1;
            end
            queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue_tag[queue_tail] <= push_tag;
            queue_data[queue_tail] <= product1;
        end
    end

    assign stream_idle = !slot_active && flight == 3'd0;
    assign stream_valid = queue_count != 3'd0;
    assign stream_op = queue_tag[queue_head].op;
    assign stream_last = queue_tag[queue_head].last;
    assign stream_address = queue_tag[queue_head].address;
    assign stream_address_b = queue_tag[queue_head].address_b;
    assign stream_half = queue_tag[queue_head].half;
    assign stream_single = queue_tag[queue_head].single;
    assign stream_select = queue_tag[queue_head].select;
    assign stream_data = queue_data[queue_head];

    // ------------------------------------------------------------------------
    // Reduced sums into the tables
    // ------------------------------------------------------------------------

    logic [8:0] sink_count;
    logic       sink_write;
    logic [2:1] table_pending;

    // K*(l, l') is the flushed K(l, l') plus T(l), which waits in the
    // column of l' = 15 until the last pass replaces it. The FLUSH
    // operations of that pass are 3 cycles apart, so the reduced sum holds
    // while T(l) is read.
    assign sink_write = sum_valid && (sink_mode == SINK_LANE_SUMS || sink_mode == SINK_GATE_VALUES || sink_mode == SINK_MUL_VALUES);

    always_comb begin
        case (sink_mode)
            SINK_GATE_VALUES: sink_done = sink_count == gate_count;
            SINK_MUL_VALUES:  sink_done = sink_count == mul_count;
            default:          sink_done = sink_count == 9'd16;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!reset_n || sink_mode == SINK_NONE || sink_mode == SINK_RESULT) begin
            sink_count <= '0;
            table_pending <= '0;
        end else begin
            table_pending <= {table_pending[1], sum_valid && sink_mode == SINK_PAIR_TABLE};
            if (sink_write || table_pending[2]) begin
                sink_count <= sink_count + 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result beats
    // ------------------------------------------------------------------------

    logic local_result_ready;
    logic round_beat;
    logic claim_beat;
    logic final_beat;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            local_result_ready <= 1'b0;
        end else begin
            local_result_ready <= local_result_start;
        end
    end

    assign round_beat = sum_valid && sink_mode == SINK_RESULT;
    assign claim_beat = job_active && job == JOB_CLAIM && step == 4'd2;
    assign final_beat = job_active && job == JOB_FINAL && step == 4'd2;
    assign beat_valid = round_beat || local_result_ready || claim_beat || final_beat;
    assign beat_data = ({192{round_beat}} & {sum2, sum1, sum0})
                     | ({192{local_result_ready}} & {local_sum[2], local_sum[1], local_sum[0]})
                     | ({192{claim_beat}} & {128'd0, gate_value})
                     | ({192{final_beat}} & {64'd0, x_claim, gate_value});

    // ------------------------------------------------------------------------
    // Multiplier operands
    // ------------------------------------------------------------------------

    // The selects are registered a cycle ahead from the same schedules,
    // which keeps the job decode out of the multipliers' first stage. The
    // users are exclusive by schedule, so the operands are an AND-OR
    // selection.
    logic use_double;
    logic use_pair_eval;
    logic use_pair_bind;
    logic use_pair_alpha;
    logic use_quad_eval;
    logic use_quad_alpha;
    logic use_quad_bind;
    logic use_square;
    logic use_first_mul;
    logic use_second_mul;
    logic use_coef;
    logic use_dot_f;
    logic use_dot_a;
    logic use_linear;
    logic use_product;

    always_ff @(posedge clk) begin
        use_double <= job_active && job_double && tag_valid[1];
        use_pair_eval <= job_active && job == JOB_GATE_EVAL && tag_last[2];
        use_pair_bind <= job_active && job == JOB_GATE_BIND && tag_last[2];
        use_pair_alpha <= job_active && job == JOB_GATE_EVAL && tag_last[3];
        use_quad_eval <= job_active && job == JOB_LANE_EVAL && tag_last[2];
        use_quad_alpha <= job_active && job == JOB_LANE_EVAL && tag_last[3];
        use_quad_bind <= job_active && job == JOB_LANE_BIND && tag_last[2];
        use_square <= job_start && !job_active && job_code == JOB_LANE_BIND;
        use_first_mul <= job_active && job == JOB_FIRST_MUL && tag_valid[3];
        use_second_mul <= job_active && job == JOB_SECOND_MUL && tag_valid[3];
        use_coef <= stage_valid[1] && slot_kind == STREAM_COEFS;
        use_dot_f <= stage_valid[1] && slot_kind == STREAM_DOT_F;
        use_dot_a <= stage_valid[1] && slot_kind == STREAM_DOT_A;
        use_linear <= stage_valid[3] && stage_evaluate[3] && !stage_product[3];
        use_product <= stage_valid[3] && stage_evaluate[3] && stage_product[3];
    end

    always_comb begin
        mult0_a = ({64{use_double}} & double_memory_value)
                | ({64{use_pair_eval}} & pair_x0)
                | ({64{use_pair_bind}} & challenge_value)
                | ({64{use_pair_alpha}} & pair_x_extra)
                | ({64{use_quad_eval}} & quad_corner0)
                | ({64{use_quad_alpha}} & quad_alpha)
                | ({64{use_quad_bind}} & quad_sum)
                | ({64{use_first_mul || use_second_mul}} & weight_value);
        mult0_b = ({64{use_double}} & point_value)
                | ({64{use_pair_eval}} & pair_y0)
                | ({64{use_pair_bind}} & (pair_x0 ^ pair_x1))
                | ({64{use_pair_alpha}} & pair_y_extra)
                | ({64{use_quad_eval || use_quad_alpha}} & quad_weight)
                | ({64{use_quad_bind}} & r_square)
                | ({64{use_first_mul}} & gate_value)
                | ({64{use_second_mul}} & aux_value);
        mult1_a = ({64{use_pair_eval}} & pair_x1)
                | ({64{use_pair_bind || use_square}} & challenge_value)
                | ({64{use_quad_eval}} & quad_corner3)
                | ({64{use_quad_bind}} & quad_cross)
                | ({64{use_coef || use_dot_a || use_linear || use_product}} & gate_value)
                | ({64{use_dot_f}} & aux_value);
        mult1_b = ({64{use_pair_eval}} & pair_y1)
                | ({64{use_pair_bind}} & (pair_y0 ^ pair_y1))
                | ({64{use_quad_eval}} & quad_weight)
                | ({64{use_quad_bind || use_square}} & challenge_value)
                | ({64{use_linear}} & aux_value)
                | ({64{use_dot_a || use_product}} & weight_value)
                | {63'd0, use_coef || use_dot_f};
    end

    // ------------------------------------------------------------------------
    // Memory requests
    // ------------------------------------------------------------------------

    // Each macro's users are exclusive by schedule, so every request is an
    // AND-OR selection. A check in simulation holds each selection to one
    // user in a cycle.
    logic        double_read;
    logic        double_seed_write;
    logic        double_odd_write;
    logic        double_even_write;
    logic        double_enable;
    logic        double_write;
    logic [7:0]  double_address;
    logic [63:0] double_data;
    logic [7:0]  pair_address;
    logic        pair_write;
    logic [7:0]  quad_address;
    logic [7:0]  quad_write_address;
    logic [5:0]  quad_row;
    logic [5:0]  quad_column;
    logic        quad_write;
    logic        mul_source_read;
    logic        mul_target_read;
    logic        mul_target_write;
    logic        mul_clear;
    logic        stage0_read;
    logic        stage2_read;

    assign double_seed_write = job_active && job_double && step == 4'd1;
    assign double_read = job_active && job_double && issue_read;
    assign double_odd_write = job_active && job_double && tag_valid[4];
    assign double_even_write = job_active && job_double && tag_valid[5];
    assign double_enable = double_seed_write || double_read || double_odd_write || double_even_write;
    assign double_write = double_seed_write || double_odd_write || double_even_write;
    assign double_address = ({8{double_seed_write}} & {7'd0, !double_in_place})
                          | ({8{double_read}} & (double_source_base | issue_index[7:0]))
                          | ({8{double_odd_write}} & (double_target_base | {write_index[6:0], 1'b1}))
                          | ({8{double_even_write}} & (double_target_base | {write_index[6:0], 1'b0}));
    assign double_data = ({64{double_seed_write}} & double_seed)
                       | ({64{double_odd_write}} & product0)
                       | ({64{double_even_write}} & even_value);

    // Pair reads of the gate phases: entries 2a and 2a + 1
    assign pair_address = {issue_index[6:0], phase[0]};
    assign pair_write = job_active && pair_bind && tag_last[7];

    // Quad reads of the lane rounds. K(m, m') sits at 16 m + m' in every
    // round, so a bind writes no entry that a later read of it needs.
    always_comb begin
        if (quad_bind) begin
            quad_row = 6'(issue_index >> quad_shift);
            quad_column = 6'(issue_index) & (6'(quad_count) - 6'd1);
        end else begin
            quad_row = 6'(issue_index);
            quad_column = 6'(issue_index);
        end
        quad_address = {quad_row[2:0], phase[1], 4'd0} | {3'd0, quad_column[2:0], phase[0]};
        quad_write_address = 8'((write_index >> quad_shift) << 4) | 8'(write_index & (9'(quad_count) - 9'd1));
    end
    assign quad_write = job_active && quad_bind && tag_last[6];

    assign mul_clear = job_active && job_hot[JOB_SECOND_MUL] && step == 4'd0;
    assign mul_source_read = job_active && job_mul && tag_valid[2];
    assign mul_target_read = job_active && job_mul && tag_valid[4];
    assign mul_target_write = job_active && job_mul && tag_valid[6];

    assign stage0_read = slot_issue && !slot_empty_round;
    assign stage2_read = stage_valid[2] && stage_evaluate[2];

    // u_wiring
    logic wiring_index_read;
    logic wiring_compact;
    logic wiring_slot_read;

    assign wiring_index_read = job_active && ((job_hot[JOB_FTABLE] && step == 4'd1) || (job_mul && issue_read));
    assign wiring_compact = job_active && job_hot[JOB_FTABLE] && step == 4'd3 && gate_used && gate_kind == 2'd3;
    assign wiring_slot_read = stage0_read
                           && (slot_kind == STREAM_SCALE_B || slot_kind == STREAM_DOT_A || (slot_evaluate && slot_product));

    assign wiring_enable = wiring_load || wiring_index_read || wiring_compact || wiring_slot_read;
    assign wiring_write = wiring_load || wiring_compact;
    assign wiring_address = ({8{wiring_load}} & wiring_load_address)
                          | ({8{wiring_index_read}} & issue_index[7:0])
                          | ({8{wiring_compact}} & mul_count[7:0])
                          | ({8{wiring_slot_read}} & slot_index[7:0]);
    assign wiring_write_data = ({32{wiring_load}} & wiring_load_entry)
                             | ({32{wiring_compact}} & wiring_value);

    // u_weight
    logic weight_double;
    logic weight_index_read;
    logic weight_combine;
    logic weight_compact;
    logic weight_slot_read;
    logic weight_stage_read;

    assign weight_double = job_active && job_hot[JOB_EQ_FIRST] && double_enable;
    assign weight_index_read = job_active && ((job_hot[JOB_WEIGHTS] && issue_read)
                                            || (job_hot[JOB_FTABLE] && step == 4'd1)
                                            || (job_mul && issue_read));
    assign weight_combine = job_active && job_hot[JOB_WEIGHTS] && tag_valid[3];
    assign weight_compact = wiring_compact;
    assign weight_slot_read = stage0_read && slot_kind == STREAM_DOT_A;
    assign weight_stage_read = stage2_read && stage_product[2];

    assign weight_enable = weight_double || weight_index_read || weight_combine || weight_compact
                        || weight_slot_read || weight_stage_read;
    assign weight_write = (weight_double && double_write) || weight_combine || weight_compact;
    assign weight_address = ({8{weight_double}} & double_address)
                          | ({8{weight_index_read}} & issue_index[7:0])
                          | ({8{weight_combine}} & write_index[7:0])
                          | ({8{weight_compact}} & mul_count[7:0])
                          | ({8{weight_slot_read}} & slot_index[7:0])
                          | ({8{weight_stage_read}} & stage_index[2]);
    assign weight_write_data = ({64{weight_double}} & double_data)
                             | ({64{weight_combine}} & combined_weight)
                             | ({64{weight_compact}} & weight_value);

    // u_eq_aux
    logic aux_double;
    logic aux_index_read;
    logic aux_clear;
    logic aux_gate_read;
    logic aux_target_update;
    logic aux_target_read;
    logic aux_pair_read;
    logic aux_pair_write;
    logic aux_first_read;
    logic aux_first_write;
    logic aux_second_read;
    logic aux_slot_read;
    logic aux_stage_read;

    assign aux_double = job_active && (job_hot[JOB_EQ_SECOND] || job_hot[JOB_EQ_POINT]) && double_enable;
    assign aux_index_read = job_active && (job_hot[JOB_WEIGHTS] || job_hot[JOB_LINEAR_LIST]) && issue_read;
    assign aux_clear = job_active && job_hot[JOB_FTABLE] && step == 4'd0;
    assign aux_gate_read = job_active && job_hot[JOB_FTABLE] && step == 4'd3
                        && gate_used && (gate_kind == 2'd1 || gate_kind == 2'd2);
    assign aux_target_update = job_active && job_hot[JOB_FTABLE] && step == 4'd5;
    assign aux_target_read = job_active && job_hot[JOB_FTABLE] && step == 4'd6;
    assign aux_pair_read = job_active && job_pair && !second_phase && issue_read;
    assign aux_pair_write = pair_write && !second_phase;
    assign aux_first_read = job_active && job_hot[JOB_FIRST_MUL] && mul_target_read;
    assign aux_first_write = job_active && job_hot[JOB_FIRST_MUL] && mul_target_write;
    assign aux_second_read = job_active && job_hot[JOB_SECOND_MUL] && mul_source_read;
    assign aux_slot_read = stage0_read && slot_kind == STREAM_DOT_F;
    assign aux_stage_read = stage2_read && !stage_product[2];

    assign aux_enable = aux_double || aux_index_read || aux_clear || aux_gate_read || aux_target_update
                     || aux_target_read || aux_pair_read || aux_pair_write || aux_first_read || aux_first_write
                     || aux_second_read || aux_slot_read || aux_stage_read;
    assign aux_write = (aux_double && double_write) || aux_clear || aux_target_update || aux_pair_write
                    || aux_first_write;
    assign aux_address = ({8{aux_double}} & double_address)
                       | ({8{aux_index_read || aux_clear}} & issue_index[7:0])
                       | ({8{aux_gate_read || aux_first_read || aux_second_read}} & wiring_value[7:0])
                       | ({8{aux_target_update || aux_target_read}} & wiring_target)
                       | ({8{aux_pair_read}} & pair_address)
                       | ({8{aux_pair_write}} & write_index[7:0])
                       | ({8{aux_first_write}} & mul_target)
                       | ({8{aux_slot_read}} & slot_index[7:0])
                       | ({8{aux_stage_read}} & lane_value[7:0]);
    assign aux_write_data = ({64{aux_double}} & double_data)
                          | ({64{aux_target_update}} & (aux_value ^ weight_value))
                          | ({64{aux_pair_write}} & bound_x)
                          | ({64{aux_first_write}} & (aux_value ^ product0));

    // u_lane_gather
    logic lane_list_write;
    logic lane_quad_read;
    logic lane_pair_read;
    logic lane_pair_write;
    logic lane_second_read;
    logic lane_second_write;
    logic lane_slot_read;
    logic lane_sums_write;
    logic lane_table_read;
    logic lane_table_write;

    assign lane_list_write = job_active && job_hot[JOB_LINEAR_LIST] && tag_valid[2] && aux_value != '0;
    assign lane_quad_read = job_active && job_quad && issue_read;
    assign lane_pair_read = job_active && job_pair && second_phase && issue_read;
    assign lane_pair_write = pair_write && second_phase;
    assign lane_second_read = job_active && job_hot[JOB_SECOND_MUL] && mul_target_read;
    assign lane_second_write = job_active && job_hot[JOB_SECOND_MUL] && mul_target_write;
    assign lane_slot_read = stage0_read && slot_evaluate && !slot_product;
    assign lane_sums_write = sink_write && sink_mode == SINK_LANE_SUMS;
    assign lane_table_read = sum_valid && sink_mode == SINK_PAIR_TABLE;
    assign lane_table_write = table_pending[2];

    assign lane_enable = lane_list_write || lane_quad_read || quad_write || lane_pair_read || lane_pair_write
                      || mul_clear || lane_second_read || lane_second_write || lane_slot_read
                      || lane_sums_write || lane_table_read || lane_table_write;
    assign lane_write = lane_list_write || quad_write || lane_pair_write || mul_clear || lane_second_write
                     || lane_sums_write || lane_table_write;
    assign lane_address = ({8{lane_list_write}} & linear_count[7:0])
                        | ({8{lane_quad_read}} & quad_address)
                        | ({8{quad_write}} & quad_write_address)
                        | ({8{lane_pair_read}} & pair_address)
                        | ({8{lane_pair_write}} & write_index[7:0])
                        | ({8{mul_clear}} & issue_index[7:0])
                        | ({8{lane_second_read}} & wiring_value[15:8])
                        | ({8{lane_second_write}} & mul_target)
                        | ({8{lane_slot_read}} & slot_index[7:0])
                        | ({8{lane_sums_write || lane_table_read}} & {sink_count[3:0], 4'hF})
                        | ({8{lane_table_write}} & {sink_count[3:0], sink_lane});
    assign lane_write_data = ({64{lane_list_write}} & {56'd0, write_index[7:0]})
                           | ({64{quad_write}} & quad_bound)
                           | ({64{lane_pair_write}} & bound_x)
                           | ({64{lane_second_write}} & (lane_value ^ product0))
                           | ({64{lane_sums_write}} & sum0)
                           | ({64{lane_table_write}} & (sum0 ^ lane_value));

    // u_gate_gather
    logic gate_double;
    logic gate_quad_read;
    logic gate_pair_read;
    logic gate_pair_write;
    logic gate_first_read;
    logic gate_corner_read;
    logic gate_slot_read;
    logic gate_stage_read;
    logic gate_sink_write;

    assign gate_double = job_active && (job_hot[JOB_SUFFIX] || job_hot[JOB_LANE_TABLE] || job_hot[JOB_LANE_SUFFIX])
                      && double_enable;
    assign gate_quad_read = job_active && job_hot[JOB_LANE_EVAL] && issue_read && phase == 3'd0;
    assign gate_pair_read = job_active && job_pair && issue_read;
    assign gate_pair_write = pair_write;
    assign gate_first_read = job_active && job_hot[JOB_FIRST_MUL] && mul_source_read;
    assign gate_corner_read = job_active && (job_hot[JOB_CLAIM] || job_hot[JOB_FINAL]) && step == 4'd0;
    assign gate_slot_read = stage0_read && (slot_kind == STREAM_COEFS || slot_kind == STREAM_DOT_A);
    assign gate_stage_read = stage2_read;
    assign gate_sink_write = sink_write && (sink_mode == SINK_GATE_VALUES || sink_mode == SINK_MUL_VALUES);

    assign gate_enable = gate_double || gate_quad_read || gate_pair_read || gate_pair_write || gate_first_read
                      || gate_corner_read || gate_slot_read || gate_stage_read || gate_sink_write;
    assign gate_write = (gate_double && double_write) || gate_pair_write || gate_sink_write;
    assign gate_address = ({8{gate_double}} & double_address)
                        | ({8{gate_quad_read}} & (quad_base | issue_index[7:0]))
                        | ({8{gate_pair_read}} & pair_address)
                        | ({8{gate_pair_write}} & write_index[7:0])
                        | ({8{gate_first_read}} & wiring_value[15:8])
                        | ({8{gate_slot_read}} & slot_index[7:0])
                        | ({8{gate_stage_read}} & stage_suffix[2])
                        | ({8{gate_sink_write}} & sink_count[7:0]);
    assign gate_write_data = ({64{gate_double}} & double_data)
                           | ({64{gate_pair_write}} & bound_y)
                           | ({64{gate_sink_write}} & sum0);

    // ------------------------------------------------------------------------
    // Schedule checks
    // ------------------------------------------------------------------------

    // For simulation alone. They judge nothing until a core reset has acted
    // (a gate-level run starts from random register values, and the reset
    // is itself a register) nor in test mode, where scan shifting fills the
    // registers with test data. A return to functional mode waits for a
    // reset again.
`ifndef SYNTHESIS
    bit          checks_armed = 1'b0;
    int unsigned reset_edges = 0;
    logic        checks_off;

    // Armed once the reset has been seen low at seven edges in a row, which
    // a real reset gives and a register's random start value does not.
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

    wiring_one_user : assert property (@(posedge clk) disable iff (checks_off)
        $onehot0({wiring_load, wiring_index_read, wiring_compact, wiring_slot_read}));

    weight_one_user : assert property (@(posedge clk) disable iff (checks_off)
        $onehot0({weight_double, weight_index_read, weight_combine, weight_slot_read, weight_stage_read})
        && !(weight_compact && (weight_double || weight_index_read || weight_combine || weight_slot_read || weight_stage_read)));

    aux_one_user : assert property (@(posedge clk) disable iff (checks_off)
        $onehot0({aux_double, aux_index_read, aux_clear, aux_gate_read, aux_target_update, aux_target_read,
                  aux_pair_read, aux_pair_write, aux_first_read, aux_first_write, aux_second_read,
                  aux_slot_read, aux_stage_read}));

    lane_one_user : assert property (@(posedge clk) disable iff (checks_off)
        $onehot0({lane_list_write, lane_quad_read, quad_write, lane_pair_read, lane_pair_write, mul_clear,
                  lane_second_read, lane_second_write, lane_slot_read, lane_sums_write, lane_table_read,
                  lane_table_write}));

    gate_one_user : assert property (@(posedge clk) disable iff (checks_off)
        $onehot0({gate_double, gate_quad_read, gate_pair_read, gate_pair_write, gate_first_read,
                  gate_corner_read, gate_slot_read, gate_stage_read, gate_sink_write}));

    // The loop bounds of the round jobs follow the round two cycles late,
    // and a round job compares against them at a pair's or quad's last read.
    round_settled : assert property (@(posedge clk) disable iff (checks_off)
        job_active && (job_pair || job_quad) && issue_read && issue_last |->
            round_index == $past(round_index, 1) && round_index == $past(round_index, 2));
`endif

endmodule
