// ============================================================================
// predicate_unit.sv : wiring predicate tables, weights and top rounds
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
    input  logic [3:0]   job_code,
    input  logic [63:0]  challenge,
    output logic         job_busy,
    output logic         wiring_error,
    output logic         kind_error,

    input  logic         weight_start,
    input  logic [1:0]   weight_mode,
    output logic         weight_valid,
    output logic [63:0]  weight,
    input  logic         weight_take,

    input  logic         sum_valid,
    input  logic [63:0]  sum0,
    input  logic [63:0]  sum1,
    input  logic [63:0]  sum2,
    input  logic [1:0]   sink_mode,
    output logic         sink_done,

    output logic         beat_valid,
    output logic [191:0] beat_data
);

    localparam int WEIGHT_DEPTH = 4;

    // ------------------------------------------------------------------------
    // Shape and round
    // ------------------------------------------------------------------------

    logic [8:0] gate_count;
    logic [8:0] output_count;
    logic [3:0] inner_bits;
    logic       inner_round;
    logic [1:0] lane_round;
    logic [3:0] gate_round;
    logic [3:0] eval_shift;

    assign gate_count = 9'd1 << gate_bits;
    assign output_count = 9'd1 << output_bits;
    assign inner_bits = copy_bits - 4'd4;
    assign inner_round = round_index < {4'd0, inner_bits};
    assign lane_round = round_index[1:0] - inner_bits[1:0];
    assign gate_round = round_index[3:0] - copy_bits;
    assign eval_shift = inner_bits - 4'd1 - round_index[3:0];

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    logic        wiring_enable;
    logic        wiring_write;
    logic [7:0]  wiring_address;
    logic [31:0] wiring_read_data;
    logic [17:0] wiring_value;

    logic        eq_enable;
    logic        eq_write;
    logic [7:0]  eq_address;
    logic [63:0] eq_write_data;
    logic [63:0] eq_read_data;
    logic [63:0] eq_value;

    logic        ftable_enable;
    logic        ftable_write;
    logic [7:0]  ftable_address;
    logic [63:0] ftable_write_data;
    logic [63:0] ftable_read_data;
    logic [63:0] ftable_value;

    logic        suffix_enable;
    logic        suffix_write;
    logic [7:0]  suffix_address;
    logic [63:0] suffix_write_data;
    logic [63:0] suffix_read_data;
    logic [63:0] suffix_value;

    logic        gather_enable;
    logic        gather_write;
    logic [7:0]  gather_address;
    logic [63:0] gather_write_data;
    logic [63:0] gather_read_data;
    logic [63:0] gather_value;

    sram_256x32 u_wiring (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (wiring_enable),
        .write      (wiring_write),
        .address    (wiring_address),
        .write_data (wiring_load_entry),
        .read_data  (wiring_read_data)
    );

    sram_256x64 u_eq_gate (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (eq_enable),
        .write      (eq_write),
        .address    (eq_address),
        .write_data (eq_write_data),
        .read_data  (eq_read_data)
    );

    sram_256x64 u_ftable (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (ftable_enable),
        .write      (ftable_write),
        .address    (ftable_address),
        .write_data (ftable_write_data),
        .read_data  (ftable_read_data)
    );

    sram_256x64 u_suffix (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (suffix_enable),
        .write      (suffix_write),
        .address    (suffix_address),
        .write_data (suffix_write_data),
        .read_data  (suffix_read_data)
    );

    sram_256x64 u_gather (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (gather_enable),
        .write      (gather_write),
        .address    (gather_address),
        .write_data (gather_write_data),
        .read_data  (gather_read_data)
    );

    always_ff @(posedge clk) begin
        wiring_value <= wiring_read_data[17:0];
        eq_value <= eq_read_data;
        ftable_value <= ftable_read_data;
        suffix_value <= suffix_read_data;
        gather_value <= gather_read_data;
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

    // Challenge r_k replaces its variable's claim element once the round
    // no longer needs it, so the slots hold the next layer's claim point.
    logic [63:0] point [20];
    logic [4:0]  point_index;
    logic [63:0] point_value;
    logic        point_store;
    logic [4:0]  store_slot;
    logic [63:0] challenge_value;

    always_ff @(posedge clk) begin
        if (claim_load) begin
            point[claim_slot] <= claim_value;
        end else if (point_store) begin
            point[store_slot] <= challenge_value;
        end
        point_value <= point[point_index];
    end

    // ------------------------------------------------------------------------
    // Job control
    // ------------------------------------------------------------------------

    logic        job_active;
    logic [3:0]  job;
    logic [3:0]  step;
    logic [8:0]  issue_index;
    logic [8:0]  write_index;
    logic [3:0]  level;
    logic [2:0]  phase;
    logic [8:1]  tag_valid;
    logic [8:1]  tag_last;
    logic [1:0]  tag_fill [1:2];

    logic        job_double;
    logic        job_pair;
    logic        pair_lane;
    logic        pair_bind;
    logic [3:0]  double_levels;
    logic [4:0]  double_top;
    logic        double_in_place;
    logic [7:0]  double_source_base;
    logic [7:0]  double_target_base;
    logic [63:0] double_memory_value;
    logic [63:0] even_value;

    logic [2:0]  pair_period;
    logic [2:0]  pair_reads;
    logic [8:0]  pair_count;

    logic        issue_read;
    logic        issue_last;
    logic [1:0]  issue_fill;
    logic        tag_empty;
    logic        local_result_start;

    logic [7:0]  wiring_target;
    logic        second_pending;
    logic        reads_first;
    logic        reads_second;
    logic        first_in_range;
    logic        second_in_range;
    logic        use_first;
    logic        use_second;

    logic [63:0] running_product;
    logic [63:0] coefficient [3];
    logic [63:0] challenge_operand;
    logic        coefficient_inner;
    logic        challenge_inner;
    logic [4:0]  store_slot_next;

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
    logic [63:0] running_alpha;
    logic [63:0] local_sum [3];

    assign job_busy = job_active;
    assign job_double = job == JOB_EQ_GATE || job == JOB_SUFFIX || job == JOB_LANE_TABLE || job == JOB_MU;
    assign job_pair = job == JOB_LANE_EVAL || job == JOB_LANE_BIND || job == JOB_GATE_EVAL || job == JOB_GATE_BIND;
    assign pair_lane = job == JOB_LANE_EVAL || job == JOB_LANE_BIND;
    assign pair_bind = job == JOB_LANE_BIND || job == JOB_GATE_BIND;
    assign tag_empty = tag_valid == '0;

    // Table build parameters
    always_comb begin
        double_levels = 4'd4;
        double_top = {1'b0, copy_bits};
        double_in_place = 1'b1;
        double_memory_value = gather_value;
        case (job)
            JOB_EQ_GATE: begin
                double_levels = output_bits;
                double_top = GATE_SLOT_BASE + {1'b0, output_bits};
                double_memory_value = eq_value;
            end
            JOB_SUFFIX: begin
                double_levels = inner_bits - 4'd1;
                double_top = {1'b0, inner_bits};
                double_in_place = 1'b0;
                double_memory_value = suffix_value;
            end
            JOB_MU: begin
                double_memory_value = suffix_value;
            end
            default: begin
            end
        endcase
    end

    assign double_source_base = double_in_place ? 8'd0 : 8'((9'd1 << (level - 4'd1)) - 9'd1);
    assign double_target_base = double_in_place ? 8'd0 : 8'((9'd1 << level) - 9'd1);

    // Pair period, chosen to leave the write slots free
    always_comb begin
        case (job)
            JOB_LANE_EVAL: pair_period = 3'd4;
            JOB_LANE_BIND: pair_period = 3'd6;
            JOB_GATE_EVAL: pair_period = 3'd2;
            default:       pair_period = 3'd3;
        endcase
        pair_reads = pair_lane ? 3'd4 : 3'd2;
        pair_count = pair_lane ? (9'd8 >> lane_round) : (gate_count >> (gate_round + 4'd1));
    end

    // Read issue
    always_comb begin
        issue_read = 1'b0;
        issue_last = 1'b0;
        issue_fill = phase[1:0];
        if (job_active && job_double && step == 4'd2 && phase == 3'd0) begin
            issue_read = 1'b1;
        end
        if (job_active && job_pair && step == 4'd2 && phase < pair_reads) begin
            issue_read = 1'b1;
            issue_last = phase == pair_reads - 3'd1;
        end
    end

    // Wiring entry decode
    assign reads_first = wiring_value[17:16] == 2'd1 || wiring_value[17:16] == 2'd2;
    assign reads_second = wiring_value[17:16] == 2'd2;
    assign first_in_range = {1'b0, wiring_value[7:0]} < gate_count;
    assign second_in_range = {1'b0, wiring_value[15:8]} < gate_count;
    assign use_first = reads_first && first_in_range;
    assign use_second = reads_second && second_in_range;

    always_comb begin
        wiring_error = 1'b0;
        kind_error = 1'b0;
        if (job_active && job == JOB_FTABLE && step == 4'd3) begin
            wiring_error = (reads_first && !first_in_range) || (reads_second && !second_in_range);
            kind_error = wiring_value[17:16] == 2'd3;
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
            tag_valid <= {tag_valid[7:1], issue_read};
            tag_last <= {tag_last[7:1], issue_read && issue_last};

            if (!job_active) begin
                if (job_start) begin
                    job_active <= 1'b1;
                    job <= job_code;
                    step <= '0;
                end
            end else begin
                case (job)
                    JOB_LAYER: begin
                        job_active <= 1'b0;
                    end

                    JOB_EQ_GATE, JOB_SUFFIX, JOB_LANE_TABLE, JOB_MU: begin
                        case (step)
                            4'd0: begin
                                if (double_levels == 4'd0) begin
                                    job_active <= 1'b0;
                                end else begin
                                    step <= 4'd1;
                                end
                            end
                            4'd1: begin
                                step <= 4'd2;
                            end
                            4'd2: begin
                                if (phase == 3'd0 && issue_index == 9'd0) begin
                                    step <= 4'd3;
                                end
                            end
                            default: begin
                                if (tag_empty) begin
                                    if (level == double_levels) begin
                                        job_active <= 1'b0;
                                    end else begin
                                        step <= 4'd1;
                                    end
                                end
                            end
                        endcase
                    end

                    JOB_FTABLE: begin
                        case (step)
                            4'd0: begin
                                if (issue_index == gate_count - 9'd1) begin
                                    step <= 4'd1;
                                end
                            end
                            4'd1: step <= 4'd2;
                            4'd2: step <= 4'd3;
                            4'd3: begin
                                if (use_first || use_second) begin
                                    step <= 4'd4;
                                end else if (issue_index == output_count - 9'd1) begin
                                    job_active <= 1'b0;
                                end else begin
                                    step <= 4'd1;
                                end
                            end
                            4'd4: step <= 4'd5;
                            4'd5: begin
                                if (second_pending) begin
                                    step <= 4'd6;
                                end else if (issue_index == output_count - 9'd1) begin
                                    job_active <= 1'b0;
                                end else begin
                                    step <= 4'd1;
                                end
                            end
                            default: step <= 4'd4;
                        endcase
                    end

                    JOB_COEFFS: begin
                        if (!coefficient_inner || step == 4'd4) begin
                            job_active <= 1'b0;
                        end else begin
                            step <= step + 4'd1;
                        end
                    end

                    JOB_CHALLENGE: begin
                        if ((step == 4'd2 && !challenge_inner) || step == 4'd5) begin
                            job_active <= 1'b0;
                        end else begin
                            step <= step + 4'd1;
                        end
                    end

                    JOB_FOLD: begin
                        if (step == 4'd4) begin
                            job_active <= 1'b0;
                        end else begin
                            step <= step + 4'd1;
                        end
                    end

                    JOB_FINAL: begin
                        if (step == 4'd2) begin
                            job_active <= 1'b0;
                        end else begin
                            step <= step + 4'd1;
                        end
                    end

                    JOB_LANE_EVAL, JOB_LANE_BIND, JOB_GATE_EVAL, JOB_GATE_BIND: begin
                        case (step)
                            4'd0: step <= 4'd2;
                            4'd2: begin
                                if (issue_last && issue_index == pair_count - 9'd1) begin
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

                    default: begin
                        job_active <= 1'b0;
                    end
                endcase
            end
        end
    end

    assign local_result_start = job_active && job_pair && !pair_bind && step == 4'd3 && tag_empty;

    // Counters and datapath registers of the jobs
    always_ff @(posedge clk) begin
        if (job_start && !job_active) begin
            issue_index <= '0;
            write_index <= '0;
            phase <= '0;
            level <= 4'd0;
            point_index <= job_code == JOB_CHALLENGE ? store_slot_next : round_index[4:0];
        end else if (job_active) begin
            case (job)
                JOB_EQ_GATE, JOB_SUFFIX, JOB_LANE_TABLE, JOB_MU: begin
                    if (step == 4'd0 || (step == 4'd3 && tag_empty && level != double_levels)) begin
                        level <= level + 4'd1;
                        point_index <= double_top - {1'b0, level} - 5'd1;
                    end
                    if (step == 4'd1) begin
                        issue_index <= (9'd1 << (level - 4'd1)) - 9'd1;
                        write_index <= (9'd1 << (level - 4'd1)) - 9'd1;
                        phase <= '0;
                    end
                    if (step == 4'd2) begin
                        phase <= phase == 3'd2 ? 3'd0 : phase + 3'd1;
                        if (phase == 3'd0 && issue_index != 9'd0) begin
                            issue_index <= issue_index - 9'd1;
                        end
                    end
                    if (tag_valid[5]) begin
                        write_index <= write_index - 9'd1;
                    end
                end

                JOB_FTABLE: begin
                    if (step == 4'd0) begin
                        issue_index <= issue_index == gate_count - 9'd1 ? 9'd0 : issue_index + 9'd1;
                    end
                    if (step == 4'd3) begin
                        wiring_target <= use_first ? wiring_value[7:0] : wiring_value[15:8];
                        second_pending <= use_first && use_second;
                        if (!(use_first || use_second)) begin
                            issue_index <= issue_index + 9'd1;
                        end
                    end
                    if (step == 4'd5) begin
                        if (second_pending) begin
                            wiring_target <= wiring_value[15:8];
                            second_pending <= 1'b0;
                        end else begin
                            issue_index <= issue_index + 9'd1;
                        end
                    end
                end

                JOB_LANE_EVAL, JOB_LANE_BIND, JOB_GATE_EVAL, JOB_GATE_BIND: begin
                    if (step == 4'd2) begin
                        if (phase == pair_period - 3'd1) begin
                            phase <= '0;
                            issue_index <= issue_index + 9'd1;
                        end else begin
                            phase <= phase + 3'd1;
                        end
                    end
                    if ((job == JOB_GATE_BIND && tag_last[7]) || (job == JOB_LANE_BIND && tag_last[8])) begin
                        write_index <= write_index + 9'd1;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Table build datapath
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        even_value <= double_memory_value ^ product0;
    end

    // ------------------------------------------------------------------------
    // Running product, coefficients and challenges
    // ------------------------------------------------------------------------

    assign store_slot_next = round_index < {4'd0, copy_bits} ? round_index[4:0] : GATE_SLOT_BASE + round_index[4:0] - {1'b0, copy_bits};

    gf_mul_x u_running_alpha (
        .value   (running_product),
        .product (running_alpha)
    );

    always_ff @(posedge clk) begin
        point_store <= 1'b0;
        if (job_start && !job_active) begin
            coefficient_inner <= inner_round;
            challenge_inner <= inner_round;
            store_slot <= store_slot_next;
            if (job_code == JOB_CHALLENGE) begin
                challenge_value <= challenge;
            end
        end

        if (job_active) begin
            case (job)
                JOB_LAYER: begin
                    running_product <= 64'd1;
                end

                JOB_COEFFS: begin
                    if (!coefficient_inner) begin
                        coefficient[0] <= running_product;
                        coefficient[1] <= running_product;
                        coefficient[2] <= running_product;
                    end else if (step == 4'd4) begin
                        coefficient[0] <= running_product ^ product1;
                        coefficient[1] <= product1;
                        coefficient[2] <= running_product ^ product1 ^ running_alpha;
                    end
                end

                JOB_CHALLENGE: begin
                    if (step == 4'd2) begin
                        challenge_operand <= 64'd1 ^ point_value ^ challenge_value;
                        point_store <= 1'b1;
                    end
                    if (step == 4'd5) begin
                        running_product <= product1;
                    end
                end

                JOB_FOLD: begin
                    if (step == 4'd4) begin
                        running_product <= product1;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Pair rounds datapath
    // ------------------------------------------------------------------------

    gf_mul_x u_x_alpha (
        .value   (pair_x0 ^ pair_x1),
        .product (x_difference_alpha)
    );

    gf_mul_x u_y_alpha (
        .value   (pair_y0 ^ pair_y1),
        .product (y_difference_alpha)
    );

    always_ff @(posedge clk) begin
        if (tag_valid[2]) begin
            if (pair_lane) begin
                case (tag_fill[2])
                    2'd0: pair_x0 <= gather_value;
                    2'd1: pair_x1 <= gather_value;
                    2'd2: pair_y0 <= gather_value;
                    default: pair_y1 <= gather_value;
                endcase
            end else if (tag_fill[2][0]) begin
                pair_x1 <= ftable_value;
                pair_y1 <= gather_value;
            end else begin
                pair_x0 <= ftable_value;
                pair_y0 <= gather_value;
            end
        end
        tag_fill[1] <= issue_fill;
        tag_fill[2] <= tag_fill[1];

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

    always_ff @(posedge clk) begin
        if (job_start && !job_active) begin
            local_sum[0] <= '0;
            local_sum[1] <= '0;
            local_sum[2] <= '0;
        end else if (job_active && job_pair && !pair_bind) begin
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
    // Weight stream
    // ------------------------------------------------------------------------

    logic        weight_active;
    logic [1:0]  weight_kind;
    logic [8:0]  weight_index;
    logic [8:0]  weight_total;
    logic [3:0]  weight_shift;
    logic [4:1]  weight_tag;
    logic [2:0]  weight_flight;
    logic        weight_issue;
    logic        weight_push;
    logic [63:0] weight_entry [WEIGHT_DEPTH];
    logic [1:0]  weight_head;
    logic [1:0]  weight_tail;
    logic [2:0]  weight_count;
    logic [7:0]  weight_copy_mask;
    logic        weight_pop;

    assign weight_copy_mask = 8'((9'd1 << weight_shift) - 9'd1);
    assign weight_issue = weight_active && ({1'b0, weight_flight} + {1'b0, weight_count}) < 4'(WEIGHT_DEPTH);
    assign weight_push = weight_tag[4];
    assign weight_pop = weight_take && weight_count != 3'd0;
    assign weight_valid = weight_count != 3'd0;
    assign weight = weight_entry[weight_head];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            weight_active <= 1'b0;
            weight_tag <= '0;
            weight_flight <= '0;
            weight_head <= '0;
            weight_tail <= '0;
            weight_count <= '0;
        end else begin
            weight_tag <= {weight_tag[3:1], weight_issue};
            weight_flight <= weight_flight + {2'd0, weight_issue} - {2'd0, weight_push};

            if (weight_start) begin
                weight_active <= 1'b1;
                weight_kind <= weight_mode;
                weight_index <= '0;
                weight_shift <= eval_shift;
                case (weight_mode)
                    WEIGHT_EVAL: weight_total <= gate_count << eval_shift;
                    WEIGHT_DOT:  weight_total <= gate_count;
                    default:     weight_total <= 9'd16;
                endcase
            end else if (weight_issue) begin
                weight_index <= weight_index + 9'd1;
                if (weight_index == weight_total - 9'd1) begin
                    weight_active <= 1'b0;
                end
            end

            if (weight_push) begin
                weight_tail <= weight_tail + 2'd1;
            end
            if (weight_pop) begin
                weight_head <= weight_head + 2'd1;
            end
            weight_count <= weight_count + {2'd0, weight_push} - {2'd0, weight_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (weight_push) begin
            weight_entry[weight_tail] <= product0;
        end
    end

    // ------------------------------------------------------------------------
    // Reduced sums into the gather table
    // ------------------------------------------------------------------------

    logic [8:0] sink_count;
    logic       sink_write;

    assign sink_write = sum_valid && (sink_mode == SINK_LANE_SUMS || sink_mode == SINK_GATE_VALUES);
    assign sink_done = sink_mode == SINK_LANE_SUMS ? sink_count == 9'd16 : sink_count == gate_count;

    always_ff @(posedge clk) begin
        if (!reset_n || sink_mode == SINK_NONE || sink_mode == SINK_RESULT) begin
            sink_count <= '0;
        end else if (sink_write) begin
            sink_count <= sink_count + 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Round results
    // ------------------------------------------------------------------------

    logic        result_start;
    logic [2:0]  result_stage;
    logic [63:0] held_product [2];
    logic        final_beat;

    logic local_result_ready;

    // A top round's sums start the products a cycle after its last pair.
    always_ff @(posedge clk) begin
        local_result_ready <= local_result_start;
    end

    assign result_start = local_result_ready || (sum_valid && sink_mode == SINK_RESULT);
    assign final_beat = job_active && job == JOB_FINAL && step == 4'd2;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            result_stage <= '0;
        end else begin
            result_stage <= {result_stage[1:0], result_start};
        end
    end

    always_ff @(posedge clk) begin
        if (result_stage[1]) begin
            held_product[0] <= product0;
            held_product[1] <= product1;
        end
    end

    assign beat_valid = result_stage[2] || final_beat;
    assign beat_data = final_beat ? {running_product, ftable_value, gather_value} : {product0, held_product[1], held_product[0]};

    // ------------------------------------------------------------------------
    // Multiplier operands
    // ------------------------------------------------------------------------

    // The operand selects are registered one cycle ahead from the same
    // schedule, which keeps the job decode out of the multipliers' first
    // stage.
    logic use_double;
    logic use_pair_eval;
    logic use_pair_bind;
    logic use_pair_alpha;
    logic use_weight_suffix;
    logic use_weight_gather;
    logic use_weight_ftable;
    logic use_weight_one;
    logic use_cross_first;
    logic use_local_first;
    logic use_cross_alpha;
    logic use_local_alpha;
    logic use_coefficient;
    logic use_challenge;
    logic use_fold;

    always_ff @(posedge clk) begin
        use_double <= job_active && job_double && tag_valid[1];
        use_pair_eval <= job_active && job_pair && !pair_bind && tag_last[2];
        use_pair_bind <= job_active && job_pair && pair_bind && tag_last[2];
        use_pair_alpha <= job_active && job_pair && !pair_bind && tag_last[3];
        use_weight_suffix <= weight_tag[1] && (weight_kind == WEIGHT_EVAL || weight_kind == WEIGHT_MU);
        use_weight_gather <= weight_tag[1] && weight_kind == WEIGHT_LANE;
        use_weight_ftable <= weight_tag[1] && (weight_kind == WEIGHT_EVAL || weight_kind == WEIGHT_DOT);
        use_weight_one <= weight_tag[1];
        use_cross_alpha <= use_cross_first;
        use_local_alpha <= use_local_first;
        use_coefficient <= job_active && job == JOB_COEFFS && coefficient_inner && step == 4'd1;
        use_challenge <= job_active && job == JOB_CHALLENGE && challenge_inner && step == 4'd2;
        use_fold <= job_active && job == JOB_FOLD && step == 4'd1;
    end

    assign use_cross_first = sum_valid && sink_mode == SINK_RESULT;
    assign use_local_first = local_result_ready;

    // The users are exclusive by schedule, so the operands are an AND-OR
    // selection rather than a priority chain. A weight operand without a
    // table source is the constant 1.
    always_comb begin
        mult0_a = ({64{use_double}} & double_memory_value)
                | ({64{use_pair_eval}} & pair_x0)
                | ({64{use_pair_bind}} & challenge_value)
                | ({64{use_pair_alpha}} & pair_x_extra)
                | ({64{use_weight_suffix}} & suffix_value)
                | ({64{use_weight_gather}} & gather_value)
                | {63'd0, use_weight_one && !use_weight_suffix && !use_weight_gather}
                | ({64{use_cross_first}} & sum0)
                | ({64{use_local_first}} & local_sum[0])
                | ({64{use_cross_alpha}} & sum2)
                | ({64{use_local_alpha}} & local_sum[2]);
        mult0_b = ({64{use_double}} & point_value)
                | ({64{use_pair_eval}} & pair_y0)
                | ({64{use_pair_bind}} & (pair_x0 ^ pair_x1))
                | ({64{use_pair_alpha}} & pair_y_extra)
                | ({64{use_weight_ftable}} & ftable_value)
                | {63'd0, use_weight_one && !use_weight_ftable}
                | ({64{use_cross_first || use_local_first}} & coefficient[0])
                | ({64{use_cross_alpha || use_local_alpha}} & coefficient[2]);
        mult1_a = ({64{use_pair_eval}} & pair_x1)
                | ({64{use_pair_bind}} & challenge_value)
                | ({64{use_cross_first}} & sum1)
                | ({64{use_local_first}} & local_sum[1])
                | ({64{use_coefficient || use_challenge || use_fold}} & running_product);
        mult1_b = ({64{use_pair_eval}} & pair_y1)
                | ({64{use_pair_bind}} & (pair_y0 ^ pair_y1))
                | ({64{use_cross_first || use_local_first}} & coefficient[1])
                | ({64{use_coefficient}} & point_value)
                | ({64{use_challenge}} & challenge_operand)
                | ({64{use_fold}} & gather_value);
    end

    // ------------------------------------------------------------------------
    // Memory requests
    // ------------------------------------------------------------------------

    logic        double_enable;
    logic        double_write;
    logic [7:0]  double_address;
    logic [63:0] double_data;
    logic        pair_write_x;
    logic        pair_write_y;
    logic [7:0]  pair_address;

    always_comb begin
        double_enable = 1'b0;
        double_write = 1'b0;
        double_address = double_source_base + issue_index[7:0];
        double_data = 64'd1;
        if (job_active && job_double) begin
            if (step == 4'd0) begin
                double_enable = 1'b1;
                double_write = 1'b1;
                double_address = 8'd0;
            end else if (issue_read) begin
                double_enable = 1'b1;
            end else if (tag_valid[4]) begin
                double_enable = 1'b1;
                double_write = 1'b1;
                double_address = double_target_base + {write_index[6:0], 1'b1};
                double_data = product0;
            end else if (tag_valid[5]) begin
                double_enable = 1'b1;
                double_write = 1'b1;
                double_address = double_target_base + {write_index[6:0], 1'b0};
                double_data = even_value;
            end
        end
    end

    always_comb begin
        pair_address = {issue_index[6:0], phase[0]};
        if (pair_lane) begin
            pair_address = {3'd0, phase[1], issue_index[2:0], phase[0]};
        end
        pair_write_x = job_active && job == JOB_GATE_BIND && tag_last[7]
                    || job_active && job == JOB_LANE_BIND && tag_last[7];
        pair_write_y = job_active && job == JOB_GATE_BIND && tag_last[7]
                    || job_active && job == JOB_LANE_BIND && tag_last[8];
    end

    always_comb begin
        wiring_enable = wiring_load || (job_active && job == JOB_FTABLE && step == 4'd1);
        wiring_write = wiring_load;
        wiring_address = wiring_load ? wiring_load_address : issue_index[7:0];
    end

    always_comb begin
        eq_enable = 1'b0;
        eq_write = 1'b0;
        eq_address = issue_index[7:0];
        eq_write_data = double_data;
        if (job_active && job == JOB_EQ_GATE) begin
            eq_enable = double_enable;
            eq_write = double_write;
            eq_address = double_address;
        end
        if (job_active && job == JOB_FTABLE && step == 4'd1) begin
            eq_enable = 1'b1;
        end
    end

    always_comb begin
        ftable_enable = 1'b0;
        ftable_write = 1'b0;
        ftable_address = issue_index[7:0];
        ftable_write_data = '0;
        if (job_active && job == JOB_FTABLE) begin
            case (step)
                4'd0: begin
                    ftable_enable = 1'b1;
                    ftable_write = 1'b1;
                end
                4'd3: begin
                    ftable_enable = use_first || use_second;
                    ftable_address = use_first ? wiring_value[7:0] : wiring_value[15:8];
                end
                4'd5: begin
                    ftable_enable = 1'b1;
                    ftable_write = 1'b1;
                    ftable_address = wiring_target;
                    ftable_write_data = ftable_value ^ eq_value;
                end
                4'd6: begin
                    ftable_enable = 1'b1;
                    ftable_address = wiring_target;
                end
                default: begin
                end
            endcase
        end
        if (job_active && (job == JOB_GATE_EVAL || job == JOB_GATE_BIND)) begin
            if (issue_read) begin
                ftable_enable = 1'b1;
                ftable_address = pair_address;
            end else if (pair_write_x) begin
                ftable_enable = 1'b1;
                ftable_write = 1'b1;
                ftable_address = write_index[7:0];
                ftable_write_data = bound_x;
            end
        end
        if (job_active && job == JOB_FINAL && step == 4'd0) begin
            ftable_enable = 1'b1;
            ftable_address = 8'd0;
        end
        if (weight_issue && (weight_kind == WEIGHT_EVAL || weight_kind == WEIGHT_DOT)) begin
            ftable_enable = 1'b1;
            ftable_address = weight_kind == WEIGHT_DOT ? weight_index[7:0] : 8'(weight_index >> weight_shift);
        end
    end

    always_comb begin
        suffix_enable = 1'b0;
        suffix_write = 1'b0;
        suffix_address = double_address;
        suffix_write_data = double_data;
        if (job_active && (job == JOB_SUFFIX || job == JOB_MU)) begin
            suffix_enable = double_enable;
            suffix_write = double_write;
        end
        if (weight_issue && (weight_kind == WEIGHT_EVAL || weight_kind == WEIGHT_MU)) begin
            suffix_enable = 1'b1;
            suffix_address = weight_kind == WEIGHT_MU ? weight_index[7:0] : weight_copy_mask + (weight_index[7:0] & weight_copy_mask);
        end
    end

    always_comb begin
        gather_enable = 1'b0;
        gather_write = 1'b0;
        gather_address = double_address;
        gather_write_data = double_data;
        if (job_active && job == JOB_LANE_TABLE) begin
            gather_enable = double_enable;
            gather_write = double_write;
        end
        if (job_active && job_pair) begin
            if (issue_read) begin
                gather_enable = 1'b1;
                gather_address = pair_address;
            end else if (pair_lane && pair_write_x) begin
                gather_enable = 1'b1;
                gather_write = 1'b1;
                gather_address = write_index[7:0];
                gather_write_data = bound_x;
            end else if (pair_write_y) begin
                gather_enable = 1'b1;
                gather_write = 1'b1;
                gather_address = pair_lane ? 8'd16 + write_index[7:0] : write_index[7:0];
                gather_write_data = bound_y;
            end
        end
        if (job_active && (job == JOB_FOLD || job == JOB_FINAL) && step == 4'd0) begin
            gather_enable = 1'b1;
            gather_address = 8'd0;
        end
        if (weight_issue && weight_kind == WEIGHT_LANE) begin
            gather_enable = 1'b1;
            gather_address = weight_index[7:0];
        end
        if (sink_write) begin
            gather_enable = 1'b1;
            gather_write = 1'b1;
            gather_address = sink_mode == SINK_LANE_SUMS ? 8'd16 + sink_count[7:0] : sink_count[7:0];
            gather_write_data = sum0;
        end
    end

endmodule
